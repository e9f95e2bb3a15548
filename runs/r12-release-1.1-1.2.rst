r12: releases 1.1 and 1.2, make signoff from a clean checkout
=============================================================

The release run started from a clean clone of commit 555c819 with an empty
build folder (a new link to an empty folder) and ran
``make signoff RELEASE=1 SIGNOFF_JOBS=10 THREADS=8`` once, then
``make views`` (release 1.2) and ``make views VIEWS_RELEASE=1.1``. It
rebuilt both levels from synthesis to GDS, the patched RTL's synthesis and
the ECO'd top, ran ``signoff run --release`` whole on ldpc_core, on the top
of release 1.1 and on the ECO configuration of release 1.2, and then every
own check on both tops. ``make signoff`` took 47 minutes (2,838 s): about 4
for the flow and the ECO, 16 for the block's sign-off, 9 for each top's and 9
for the own checks. The views of both releases took 9 more. The record check
compared each run with runs/signoff.csv of r10 and r11 and passed (19, 22 and
22 items).

The scripts, patches and configuration of the release 1.2 ECO are kept at
commit 7a73afd, since they left the main line in release 1.3.

Sign-off under the release bars
-------------------------------

::

    SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS lawsonite_ldpc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS lawsonite_ldpc_eco: 32 passed; not applicable: rebuilt, faults

All three are signed off. The ECO configuration's frozen check and goals
pass again on the rebuilt layout: 107 cells added, 0 moved, 0 removed, 204
nets rerouted (203 in r11; the bound is 300).

Summary of make signoff
-----------------------

build/signoff/summary.txt, in part:

::

    ldpc_core setup                     PASS     +0.488 ns, func at slow_1p08V_125C, worst of 6 modes and corners
    ldpc_core hold                      PASS     +0.100 ns, func at fast_1p32V_m40C, worst of 6 modes and corners
    ldpc_core power                     PASS     268.9 mW on test=workload, func at typ_1p20V_25C
    ldpc_core IR drop                   PASS     VDD_DEC 0.1 %, VSS 0.102 % (at most 0.4 %)
    lawsonite_ldpc setup                PASS     +0.901 ns, func at slow_1p08V_125C, worst of 9 modes and corners
    lawsonite_ldpc hold                 PASS     +0.142 ns, func at fast_1p32V_m40C, worst of 9 modes and corners
    lawsonite_ldpc IR drop              PASS     VDD 0.0609 %, VDD_DEC 0.833 %, VSS 0.811 % (at most 1.2 %)
    lawsonite_ldpc_eco setup            PASS     +0.901 ns, func at slow_1p08V_125C, worst of 9 modes and corners
    lawsonite_ldpc_eco hold             PASS     +0.127 ns, scan_shift at fast_1p32V_m40C, worst of 9 modes and corners
    lawsonite_ldpc_eco power            PASS     270.5 mW on test=workload, func at typ_1p20V_25C
    own scan-shift                      PASS     18 chains, 15012 flops, 0 wrong bits, and a cut chain fails
    own decoder-off                     PASS     20183 clk cycles with no unknown, 8 frames decoded, and a missing isolation fails
    own bist-netlist                    PASS     pass 2602 clk cycles after the request, and a defective macro fails
    own flat-timing                     PASS     setup +0.559 ns (func at slow), hold +0.074 ns (func at fast), 0 failing ends in 6 runs
    own ir-maps                         PASS     VDD_DEC over both levels 0.64 %, VDD 0.21 %, limit 2.0 %, at 1.25 times peak power
    own check-layout                    PASS     18 passed, 0 failed
    own sram-timing                     PASS     hold into the SRAMs +0.095 ns, read setup +0.571 ns, clock lead 0.396 to 0.502 ns at slow
    own clock-balance                   PASS     top clk against block slow +0.037 ns, typ -0.024 ns, fast -0.045 ns (bound 0.060 ns)
    own eco-scan-shift                  PASS     18 chains, 15028 flops, 0 wrong bits, and a cut chain fails
    own eco-decoder-off                 PASS     20183 clk cycles with no unknown, 8 frames decoded, and a missing isolation fails
    own eco-bist-netlist                PASS     pass 2602 clk cycles after the request, and a defective macro fails
    own eco-flat-timing                 PASS     setup +0.559 ns (func at slow), hold +0.074 ns (func at fast), 0 failing ends in 6 runs
    own eco-clock-balance               PASS     top clk against block slow +0.037 ns, typ -0.024 ns, fast -0.045 ns (bound 0.060 ns)
    own eco-ir-maps                     PASS     VDD_DEC over both levels 0.64 %, VDD 0.21 %, limit 2.0 %, at 1.25 times peak power
    SIGNOFF SUMMARY PASS: 47 pass, 0 open, 0 fail, 0 not run

The summary's negative control (``make signoff-summary-fault``) on these
reports caught 10 of 10 planted faults, the new case among them: a pending
row whose item fails under the release bars is listed as failed.

IR maps at 1.25 times peak, ECO'd top
-------------------------------------

::

    VDD_DEC pin currents of ldpc_core: 10359 branches on 59 of 59 pins, 0.050 to 6.004 mA a pin, 224.113 mA against 224.113 mA of its power
    ldpc_core.VDD_DEC            worst drop    1.77 mV =  0.15%  share 0.5%  pass  (grid analysis)
    lawsonite_ldpc.VDD           worst drop    2.55 mV =  0.21%  share 1.5%  pass  (grid analysis)
    lawsonite_ldpc.VDD_DEC       worst drop    5.91 mV =  0.49%  share 1.5%  pass  one node 16.46 mV = 1.37%, not judged
    lawsonite_ldpc.VSS           worst drop    5.90 mV =  0.49%  share 1.5%  pass  (block-feed mesh)
    VDD_DEC, both levels         worst drop    7.68 mV =  0.64%  limit 2.0%  pass
    IR MAPS PASS

The top of release 1.1 reads the same but for VDD, 2.50 mV. Pictures:
runs/r12-ir-eco-top-VDD_DEC.png and runs/r12-ir-eco-top-VSS.png.

Hand-off views
--------------

``make views`` gathered the views of release 1.2 in build/views from the
ECO'd top and read each back: 24 of 24 pass, and each of the ten stand-alone
SDC files agrees with the ECO configuration's sign-off within 0.1 ps (func
setup +0.9014 against +0.9015 ns). The top's Liberty publishes clk 0.777,
1.118 and 1.723 ns and aclk 0.719, 1.044 and 1.654 ns (max clock-tree path,
fast, typ, slow). ``make views VIEWS_RELEASE=1.1`` gathered release 1.1 in
build/views_1.1: 24 of 24 pass, the SDC within 1.1 ps. ``make views-fault``
then failed each of its ten planted faults for its own reason.

Not run or open
---------------

* DR-13 (sram_clock_lead) is the only row on signoff/pending, and it is not
  under any failing check.
* CI ran on clean clones with an empty HOME at a186428 (28 of 28 steps,
  1,066 s, beside the r10 and r11 sign-off runs) and again at e30ac85, alone
  (28 of 28 steps, 847 s; the two RTL sign-offs and the patched benches side
  by side took 376 s of it).
