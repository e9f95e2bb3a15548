r18: release 1.3 from a clean checkout
=======================================

``make signoff RELEASE=1 SIGNOFF_JOBS=12 THREADS=8`` ran from a clean clone of
2a32432 with an empty build folder, 41 minutes from the first synthesis to
the summary. It rebuilt both levels cell for cell as in r17 and ran the
sign-off under the release bars, which also compare each level's figures with
runs/signoff.csv (r17), then every own check. A first attempt stopped when
the disk filled during ldpc_core's DRC; it was run again from scratch.

=====================  ==============================  ==============================
                       ldpc_core                       lawsonite_ldpc
=====================  ==============================  ==============================
verdict                SIGNOFF PASS, 30 passed         SIGNOFF FAIL, 30 passed,
                                                       failed: mutants
setup (slow)           +0.433 ns                       +0.773 ns
hold (fast)            +0.105 ns                       +0.110 ns
power (workload, typ)  182.9 mW                        184.5 mW
IR drop at peak        VDD_DEC 0.10%, VSS 0.10%        VDD 0.07%, VDD_DEC 0.57%,
                                                       VSS 0.55%
record                 every figure within its         every figure within its
                       tolerance of r17                tolerance of r17
=====================  ==============================  ==============================

The top fails on its mutant draw alone, 25 of 30 against 26, with the
survivor that r15 explains (signoff/pending). Extra benches would not count
under the release bars, and no test can show that mutant.

Own checks, all PASS:

.. code-block:: text

   own scan-shift      PASS  18 chains, 15028 flops, 0 wrong bits, and a cut chain fails
   own decoder-off     PASS  20183 clk cycles with no unknown, 8 frames decoded, and a missing isolation fails
   own bist-netlist    PASS  pass 2602 clk cycles after the request, and a defective macro fails
   own flat-timing     PASS  setup +0.583 ns (func at slow), hold +0.094 ns (func at fast), 0 failing ends in 6 runs
   own ir-maps         PASS  VDD_DEC over both levels 0.46 %, VDD 0.18 %, limit 2.0 %, at 1.25 times peak power
   own check-layout    PASS  18 passed, 0 failed
   own sram-timing     PASS  hold into the SRAMs +0.145 ns, read setup +1.146 ns, clock lead 1.186 to 1.488 ns at slow
   own clock-balance   PASS  top clk against block slow +0.053 ns, typ -0.028 ns, fast -0.047 ns (bound 0.060 ns)
   own power-groups    PASS  182.8644 mW summed by group, 14763 flops

   SIGNOFF SUMMARY FAIL: 29 pass, 0 open, 2 fail, 0 not run

The two failing summary lines are the top's sign-off and its function checks,
both for the mutant item. The SRAM timing at fast: leads 0.462 to 0.696 ns,
hold into the SRAMs +0.145 ns, 25 of 4,848 inputs on delay cells.

Then ``make views``: 24 of 24 read-backs pass (READBACK PASS), the
stand-alone SDC files agree with sign-off within 2 ps; ``make views-fault``
fails every read-back on its bad input; ``make signoff-summary-fault``
catches 10 of 10 planted faults.

CI: a clean clone of 2a32432 through .ci/run with an empty HOME passed 25 of
25 steps in 1,441 s (JOBS=4 beside this run).
