r29: release 1.4 from a clean checkout
======================================

``make signoff RELEASE=1 SIGNOFF_JOBS=12 THREADS=8`` ran from a clean clone
of 6226613 with an empty build folder, from 05:02. It rebuilt the layout of
r27's fourth run and r28 cell for cell (both final DEFs byte-equal to r28's)
and ran the four sign-off runs one after another under the release bars,
which also compare each run's figures with runs/signoff.csv.

Three of the four passed at once:

.. code-block:: text

   SIGNOFF PASS ldpc_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ldpc_core_6ns: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL lawsonite_ldpc (not signed off): 29 passed; failed: record
           fail power_mw: 207.36, recorded as 186.81 (within 3.74)
   SIGNOFF PASS lawsonite_ldpc_6ns: 30 passed; not applicable: lock, frozen, rebuilt, faults

The top's 150 MHz configuration named no report for its ldpc_core macro, so
it took the latest of ldpc_core's runs under build/signoff. With the runs one
after another (00e3df8) that was the 6.0 ns run, and the top counted the
block's 205.7 mW at 6.0 ns in place of its 185.2 mW at 150 MHz. In r28 the
150 MHz block run had come last and the top took the right one. 15020b6 names
the block's 150 MHz run in the top's configuration, as the 6.0 ns
configuration already did. The make was stopped after the top's 6.0 ns run,
the clone brought to 15020b6 (the configuration, records and documents
changed; no flow file), and in the same build the top's 150 MHz run was run
again with ``--release`` on eight cores, then ``make signoff-checks
signoff-summary RELEASE=1``.

.. code-block:: text

   SIGNOFF PASS lawsonite_ldpc: 30 passed; not applicable: lock, frozen, rebuilt, faults

   own scan-shift            PASS  18 chains, 15028 flops, 0 wrong bits, and a cut chain fails
   own decoder-off           PASS  20183 clk cycles with no unknown, 8 frames decoded
   own bist-netlist          PASS  pass 2602 clk cycles after the request, and a defective macro fails
   own check-layout          PASS  18 passed, 0 failed
   own flat-timing 150mhz    PASS  setup +0.875 ns, hold +0.104 ns, 0 failing ends in 6 runs
   own ir-maps 150mhz        PASS  VDD_DEC over both levels 0.46 %, VDD 0.18 %, at 1.25 times peak
   own sram-timing 150mhz    PASS  hold into the SRAMs +0.216 ns, read setup +1.184 ns, lead 1.194 to 1.562 ns
   own clock-balance 150mhz  PASS  top clk against block +0.042, -0.032, -0.045 ns (bound 0.060 ns)
   own power-groups 150mhz   PASS  185.1653 mW summed by group, 14763 flops
   own flat-timing 6ns       PASS  setup +0.209 ns, hold +0.104 ns, 0 failing ends in 6 runs
   own ir-maps 6ns           PASS  VDD_DEC over both levels 0.50 %, VDD 0.19 %, at 1.25 times peak
   own sram-timing 6ns       PASS  hold into the SRAMs +0.216 ns, read setup +0.518 ns, lead 1.194 to 1.562 ns
   own clock-balance 6ns     PASS  top clk against block +0.042, -0.032, -0.045 ns (bound 0.060 ns)
   own power-groups 6ns      PASS  205.7158 mW summed by group, 14763 flops

   SIGNOFF SUMMARY PASS: 58 pass, 0 open, 0 fail, 0 not run

Every figure equals r28's: setup +0.870/+0.204 ns (block, 150 MHz/6.0 ns)
and +0.856/+0.190 ns (top), hold +0.119 and +0.132 ns, power 185.2/205.7 mW
(block) and 186.8/207.5 mW (top). The top's first log is kept beside the
run's steps as lawsonite_ldpc.first.log. The IR maps at 150 MHz, which wait
for the top's 150 MHz run, were run after it, and the summary then read all
58 lines.

Release 1.4 is named by 15020b6: its configurations are those that the
passing runs read, and its flow files are 6226613's.

Not run
-------

* The whole release run from a clean checkout of 15020b6: the layout, the
  block runs and the top's 6.0 ns run above are those of 6226613, which
  differs from 15020b6 in the top's 150 MHz configuration and documents
  alone.
* ``make views`` in this clone: the views of this layout were gathered and
  read back in r28's clone (37 of 37).
