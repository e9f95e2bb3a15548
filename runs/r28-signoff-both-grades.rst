r28: whole sign-off of the 1.4 layout at both grades, with --record
====================================================================

``make signoff RECORD=1 SIGNOFF_JOBS=12 THREADS=8`` from a clean clone of
73650ca with an empty build folder. The flow rebuilt r27's fourth run cell
for cell: both final DEFs are byte-equal to it. The trim took one round
(flat +0.022/-0.044/-0.054 ns before, +0.042/-0.032/-0.045 ns after).

73650ca still ran the two grades of a level side by side, each on six
cores. With both of ldpc_core's runs in their deck checks the machine ran out
of memory and the 150 MHz run was killed after its sdc check; the 6.0 ns run
went on to SIGNOFF PASS. The make was stopped there. ldpc_core's and then the
top's 150 MHz runs were run again one at a time on twelve cores, with
``--record``, and then ``make signoff-checks signoff-summary``; 00e3df8 makes
``make signoff`` run the four one after another. The top's 6.0 ns run had
run after its block's, on six cores. Every run wrote its figures with
``--record``, and runs/signoff.csv at 6226613 holds them.

Summary (build/signoff/summary.txt):

.. code-block:: text

   ldpc_core sign-off            PASS  SIGNOFF PASS ldpc_core: 28 passed
   ldpc_core setup               PASS  +0.870 ns, func at slow_1p08V_125C
   ldpc_core hold                PASS  +0.119 ns, func at fast_1p32V_m40C
   ldpc_core power               PASS  185.2 mW on test=workload, func at typ_1p20V_25C
   ldpc_core IR drop             PASS  VDD_DEC 0.0679 %, VSS 0.0563 % (at most 0.4 %)
   ldpc_core_6ns sign-off        PASS  SIGNOFF PASS ldpc_core_6ns: 28 passed
   ldpc_core_6ns setup           PASS  +0.204 ns, func at slow_1p08V_125C
   ldpc_core_6ns hold            PASS  +0.119 ns, func at fast_1p32V_m40C
   ldpc_core_6ns power           PASS  205.7 mW on test=workload,period_ns=6.0, func at typ_1p20V_25C
   ldpc_core_6ns IR drop         PASS  VDD_DEC 0.0754 %, VSS 0.0624 % (at most 0.4 %)
   lawsonite_ldpc sign-off       PASS  SIGNOFF PASS lawsonite_ldpc: 29 passed
   lawsonite_ldpc setup          PASS  +0.856 ns, func at slow_1p08V_125C
   lawsonite_ldpc hold           PASS  +0.132 ns, func at fast_1p32V_m40C
   lawsonite_ldpc power          PASS  186.8 mW on test=workload, func at typ_1p20V_25C
   lawsonite_ldpc IR drop        PASS  VDD 0.0599 %, VDD_DEC 0.573 %, VSS 0.558 % (at most 1.2 %)
   lawsonite_ldpc_6ns sign-off   PASS  SIGNOFF PASS lawsonite_ldpc_6ns: 29 passed
   lawsonite_ldpc_6ns setup      PASS  +0.190 ns, func at slow_1p08V_125C
   lawsonite_ldpc_6ns hold       PASS  +0.132 ns, func at fast_1p32V_m40C
   lawsonite_ldpc_6ns power      PASS  207.5 mW on test=workload,period_ns=6.0, func at typ_1p20V_25C
   lawsonite_ldpc_6ns IR drop    PASS  VDD 0.0666 %, VDD_DEC 0.637 %, VSS 0.62 % (at most 1.2 %)
   own scan-shift                PASS  18 chains, 15028 flops, 0 wrong bits, and a cut chain fails
   own decoder-off               PASS  20183 clk cycles with no unknown, 8 frames decoded
   own bist-netlist              PASS  pass 2602 clk cycles after the request, and a defective macro fails
   own check-layout              PASS  18 passed, 0 failed
   own flat-timing 150mhz        PASS  setup +0.875 ns, hold +0.104 ns, 0 failing ends in 6 runs
   own ir-maps 150mhz            PASS  VDD_DEC over both levels 0.46 %, VDD 0.18 %, at 1.25 times peak
   own sram-timing 150mhz        PASS  hold into the SRAMs +0.216 ns, read setup +1.184 ns, lead 1.194 to 1.562 ns
   own clock-balance 150mhz      PASS  top clk against block +0.042, -0.032, -0.045 ns (bound 0.060 ns)
   own power-groups 150mhz       PASS  185.1653 mW summed by group, 14763 flops
   own flat-timing 6ns           PASS  setup +0.209 ns, hold +0.104 ns, 0 failing ends in 6 runs
   own ir-maps 6ns               PASS  VDD_DEC over both levels 0.50 %, VDD 0.19 %, at 1.25 times peak
   own sram-timing 6ns           PASS  hold into the SRAMs +0.216 ns, read setup +0.518 ns, lead 1.194 to 1.562 ns
   own clock-balance 6ns         PASS  top clk against block +0.042, -0.032, -0.045 ns (bound 0.060 ns)
   own power-groups 6ns          PASS  205.7158 mW summed by group, 14763 flops

   SIGNOFF SUMMARY PASS: 58 pass, 0 open, 0 fail, 0 not run

The class lines of each run (function, logic, layout, decks, timing and
project checks) passed too and are left out above.

Other figures
-------------

==========================================  ============================  ============
figure                                      150 MHz                       6.0 ns
==========================================  ============================  ============
recovery at slow, ldpc_core / top           +0.916 / +1.984 ns            +0.250 / +1.984 ns
cell area of ldpc_core                      1,868,181 um2                 the same
cells placed, ldpc_core / top               115,716 / 2,097               the same
coverage, lines / branches, block           99.0% / 97.9%                 the same
coverage, lines / branches, top             99.0% / 97.2%                 the same
mutants, block                              29 of 30, control 19 of 20    the same
mutants, top                                27 of 30, control 19 of 20    the same
SRAM inputs on delay cells                  41 of 4,848                   the same
==========================================  ============================  ============

The block's insertion delay L, the registers' mean at an ideal edge in its
timing views, is 1.908 ns at slow, 1.250 ns at typical and 0.875 ns at fast.
That is 0.008 ns over DR-8's 1.9 ns at slow. The clock tree stage's estimate
with three root buffers (2.191 ns) read 0.283 ns above the extracted L here,
where the releases 1.3 and r26 had read 0.34 to 0.39 ns above it, so the
tree stage's limit of 2.24 ns on its estimate did not keep L under 1.9 ns.
The layout is not rebuilt for it in release 1.4; the item stays open.

Flat clock arrival at the registers (``make clock-balance``, mean of early
and late, ns):

=====================  ======  ======  ======
registers              fast    typ     slow
=====================  ======  ======  ======
ldpc_core, clk         1.059   1.536   2.360
top, clk (44)          1.014   1.504   2.402
top, aclk (221)        1.030   1.495   2.369
top clk against block  -0.045  -0.032  +0.042
=====================  ======  ======  ======

Worst paths
-----------

Before (r26, the 1.3.2 flow at 6.0 ns, sign-off's slack): ldpc_core -0.349 ns
on the BIST compare ``u_mbist.expect_2_q -> g_row[2].u_cnu.u_memory.u_high.fail_q``,
the flow's out_ready paths at -0.070 ns; the top +0.306 ns.

After (this run, sign-off's reports at slow and fast, func):

.. code-block:: text

   ldpc_core_6ns  setup +0.204  out_ready -> u_output_buffer.serial_q[19]     (then [38] +0.205, [106] +0.206)
   ldpc_core_6ns  recov +0.250  rst_n -> u_output_buffer.last_q
   ldpc_core      setup +0.870  out_ready -> u_output_buffer.serial_q[19]
   ldpc_core      hold  +0.119  scan_in[3] -> g_row[0].u_cnu.u_inverse.u_log.level_3[35] (SCD)
   top, 6.0 ns    setup +0.190  out_ready -> u_core/out_ready
   top            setup +0.856  out_ready -> u_core/out_ready
   top            hold  +0.132  scan_in[11] -> u_core/scan_in[11]

out_ready into the output buffer's serializer is again the block's worst
path, now with its 1.9 ns budget at 6.0 ns; the BIST compares and the bank
reads into the transform no longer appear among the worst.

Hand-off views
--------------

Then ``make views`` in the same clone, brought to 00e3df8 by a pull (no flow
file changed, so nothing was rebuilt), with the recorded runs/signoff.csv
and the views' release label 1.4 not yet committed (since in 6226613 and
6f91825): 37 of 37 read-backs pass (READBACK PASS). The 13 added to release
1.3.2's 24 are the 6.0 ns grade's: ten constraint files read back against
the 6.0 ns runs, the two 6.0 ns sign-off runs and the 6.0 ns IR maps. For
example::

    PASS  lawsonite_ldpc_6ns.func.sdc at slow      func slow setup 0.1898 ns, sign-off 0.1898 ns, off by +0.0000 ns
    PASS  ldpc_core_6ns.func.sdc at fast           func fast hold 0.1184 ns, sign-off 0.1185 ns, off by -0.0001 ns
    PASS  ir_maps_6ns/                             4 pictures and 3 node files decoded

``make views-fault`` failed every read-back on its bad input, the new one
among them (the 150 MHz func constraints against the 6.0 ns run: off by
+0.6660 ns), and ``make signoff-summary-fault`` caught 12 of 12 planted
faults, the grade's two among them.

Pictures
--------

.. image:: r28-ldpc_core.png
   :alt: routed ldpc_core of release 1.4

.. image:: r28-lawsonite_ldpc.png
   :alt: routed top of release 1.4, ldpc_core as its macro

runs/ldpc_core.png, the README's picture, is the same as r28-ldpc_core.png
(``make readme-image``). The top's picture was drawn by the image stage of
r27's fourth run, whose final DEF is byte-equal to this one.
