r33: release 1.6, whole sign-off at both grades with --record
=============================================================

The sign-off command ran whole, with ``--record``, on r32's layouts in the
main build at commit 5a92faf (RTL of 73b9094, flow of 915ae2c): ldpc_core at
150 MHz, then ldpc_core at 6.0 ns beside the top at 150 MHz, then the top at
6.0 ns, each writing the step log and exit code that ``make signoff`` keeps
in build/signoff/steps, and the own checks and the summary after them.
``make signoff RECORD=1`` was started and stopped after ldpc_core's first
run, so that the second block run could start beside that run's last DRC
minutes; the commands that followed are the ones that mk/signoff.mk runs
(the same configurations, ``-j 10`` for the blocks, ``-j 6`` for the tops,
``--record``), by hand. Before it, a run of ldpc_core at 150 MHz with
``--record`` and every group but drc had passed 28 groups with the same
figures; the same runs of the other three configurations were stopped
unfinished. None of these was kept.

Summary
-------

.. code-block:: text

   ldpc_core run                       build/signoff/ldpc_core/report.json, 2026-12-24 00:57
   ldpc_core_6ns run                   build/signoff/ldpc_core_6ns/report.json, 2026-12-24 01:52
   lawsonite_ldpc run                  build/signoff/lawsonite_ldpc/report.json, 2026-12-24 01:18
   lawsonite_ldpc_6ns run              build/signoff/lawsonite_ldpc_6ns/report.json, 2026-12-24 02:11
   own checks                          build/signoff/steps

   check                               verdict  figure
   ldpc_core sign-off                  PASS     SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ldpc_core function checks           PASS     5 passed
   ldpc_core logic checks              PASS     5 passed, 1 n/a (frozen)
   ldpc_core layout checks             PASS     7 passed
   ldpc_core decks checks              PASS     2 passed
   ldpc_core timing checks             PASS     8 passed
   ldpc_core project checks            PASS     2 passed, 4 n/a (rebuilt, levels, faults, record)
   ldpc_core setup                     PASS     +0.858 ns, func at slow_1p08V_125C, worst of 6 modes and corners
   ldpc_core hold                      PASS     +0.108 ns, func at fast_1p32V_m40C, worst of 6 modes and corners
   ldpc_core power                     PASS     184.1 mW on test=workload, func at typ_1p20V_25C
   ldpc_core IR drop                   PASS     VDD_DEC 0.081 %, VSS 0.0747 % (at most 0.4 %)

   ldpc_core_6ns sign-off              PASS     SIGNOFF PASS ldpc_core_6ns: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ldpc_core_6ns function checks       PASS     5 passed
   ldpc_core_6ns logic checks          PASS     5 passed, 1 n/a (frozen)
   ldpc_core_6ns layout checks         PASS     7 passed
   ldpc_core_6ns decks checks          PASS     2 passed
   ldpc_core_6ns timing checks         PASS     8 passed
   ldpc_core_6ns project checks        PASS     2 passed, 4 n/a (rebuilt, levels, faults, record)
   ldpc_core_6ns setup                 PASS     +0.192 ns, func at slow_1p08V_125C, worst of 6 modes and corners
   ldpc_core_6ns hold                  PASS     +0.108 ns, func at fast_1p32V_m40C, worst of 6 modes and corners
   ldpc_core_6ns power                 PASS     204.6 mW on test=workload,period_ns=6.0, func at typ_1p20V_25C
   ldpc_core_6ns IR drop               PASS     VDD_DEC 0.09 %, VSS 0.0831 % (at most 0.4 %)

   lawsonite_ldpc sign-off             PASS     SIGNOFF PASS lawsonite_ldpc: 30 passed; not applicable: frozen, rebuilt, faults, record
   lawsonite_ldpc function checks      PASS     5 passed
   lawsonite_ldpc logic checks         PASS     5 passed, 1 n/a (frozen)
   lawsonite_ldpc layout checks        PASS     7 passed
   lawsonite_ldpc decks checks         PASS     2 passed
   lawsonite_ldpc timing checks        PASS     8 passed
   lawsonite_ldpc project checks       PASS     3 passed, 3 n/a (rebuilt, faults, record)
   lawsonite_ldpc setup                PASS     +0.790 ns, func at slow_1p08V_125C, worst of 9 modes and corners
   lawsonite_ldpc hold                 PASS     +0.116 ns, func at fast_1p32V_m40C, worst of 9 modes and corners
   lawsonite_ldpc power                PASS     185.8 mW on test=workload, func at typ_1p20V_25C
   lawsonite_ldpc IR drop              PASS     VDD 0.0484 %, VDD_DEC 0.57 %, VSS 0.555 % (at most 1.2 %)

   lawsonite_ldpc_6ns sign-off         PASS     SIGNOFF PASS lawsonite_ldpc_6ns: 30 passed; not applicable: frozen, rebuilt, faults, record
   lawsonite_ldpc_6ns function checks  PASS     5 passed
   lawsonite_ldpc_6ns logic checks     PASS     5 passed, 1 n/a (frozen)
   lawsonite_ldpc_6ns layout checks    PASS     7 passed
   lawsonite_ldpc_6ns decks checks     PASS     2 passed
   lawsonite_ldpc_6ns timing checks    PASS     8 passed
   lawsonite_ldpc_6ns project checks   PASS     3 passed, 3 n/a (rebuilt, faults, record)
   lawsonite_ldpc_6ns setup            PASS     +0.222 ns, func at slow_1p08V_125C, worst of 9 modes and corners
   lawsonite_ldpc_6ns hold             PASS     +0.116 ns, func at fast_1p32V_m40C, worst of 9 modes and corners
   lawsonite_ldpc_6ns power            PASS     206.4 mW on test=workload,period_ns=6.0, func at typ_1p20V_25C
   lawsonite_ldpc_6ns IR drop          PASS     VDD 0.0538 %, VDD_DEC 0.633 %, VSS 0.617 % (at most 1.2 %)

   own scan-shift                      PASS     18 chains, 15031 flops, 0 wrong bits, and a cut chain fails
   own decoder-off                     PASS     20183 clk cycles with no unknown, 8 frames decoded, and a missing isolation fails
   own bist-netlist                    PASS     pass 2602 clk cycles after the request, and a defective macro fails
   own check-layout                    PASS     20 passed, 0 failed
   own flat-timing 150mhz              PASS     setup +0.782 ns (func at slow), hold +0.109 ns (func at fast), 0 failing ends in 6 runs
   own ir-maps 150mhz                  PASS     VDD_DEC over both levels 0.46 %, VDD 0.20 %, limit 2.0 %, at 1.25 times peak power
   own sram-timing 150mhz              PASS     hold into the SRAMs +0.174 ns, read setup +1.257 ns, clock lead 1.155 to 1.391 ns at slow
   own clock-balance 150mhz            PASS     top clk against block slow +0.051 ns, typ -0.032 ns, fast -0.056 ns (bound 0.060 ns), L 1.731 ns at slow (at most 1.90 ns)
   own power-groups 150mhz             PASS     184.1346 mW summed by group, 14764 flops
   own flat-timing 6ns                 PASS     setup +0.204 ns (func at slow), hold +0.109 ns (func at fast), 0 failing ends in 6 runs
   own ir-maps 6ns                     PASS     VDD_DEC over both levels 0.51 %, VDD 0.21 %, limit 2.0 %, at 1.25 times peak power
   own sram-timing 6ns                 PASS     hold into the SRAMs +0.174 ns, read setup +0.591 ns, clock lead 1.155 to 1.391 ns at slow
   own clock-balance 6ns               PASS     top clk against block slow +0.051 ns, typ -0.032 ns, fast -0.056 ns (bound 0.060 ns), L 1.731 ns at slow (at most 1.90 ns)
   own power-groups 6ns                PASS     204.5707 mW summed by group, 14764 flops

   SIGNOFF SUMMARY PASS: 58 pass, 0 open, 0 fail, 0 not run

Excerpts
--------

* ldpc_core at 6.0 ns: setup +0.192 ns, a bank read into the check-node
  transform (``g_row[0].u_bank.g_macro[1].u_sram.read_q[9]`` to
  ``g_row[0].u_cnu.u_transform.spread[65]``); recovery +0.202 ns (rst_n to
  ``g_row[0].write_owner_q[3]``); power 204.6 mW. At 150 MHz setup +0.858 ns
  on the same path, recovery +0.868 ns, power 184.1 mW.
* Release 1.5's worst 6.0 ns paths, for comparison (r30): the BIST compare
  broadcast +0.021 ns, SRAM reads +0.072 and +0.098 ns. In r33 the out_ready
  paths into the serializer's beat count read +0.240 ns and more.
* Coverage: block 98.988% of lines and 98.469% of branches, top 99.033% and
  97.642%. Mutants: block 29 of 30 and 19 of 20 (survivors 10 and 99), top 28
  of 30 and 19 of 20 (survivors 12, 24 and control 98), all of them survivors
  of earlier draws with the reasons in the README's status.
* DRC: 862 rules of the kit's deck, clean at both levels; LVS compared
  234,561 instances and 117,271 nets at ldpc_core, with no open, short or
  port fault.
* IR at peak: block VDD_DEC 0.081% (150 MHz) and 0.090% (6.0 ns) of its
  0.4%; top VDD_DEC 0.570% and 0.634%, VSS 0.555% and 0.617% of 1.2%.
* Bench 12 of 12 runs at both grades, with the five new second tests; the
  runs take 72 s in all (limit note: over 40 s slows gatesim and mutants).
* runs/signoff.csv holds the four runs' figures.

Not run
-------

The release run (``make signoff RELEASE=1`` from a clean checkout) has not
been made for release 1.6.
