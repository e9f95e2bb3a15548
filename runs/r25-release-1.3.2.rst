r25: release 1.3.2 from a clean checkout
=========================================

``make signoff RELEASE=1 SIGNOFF_JOBS=12 THREADS=8`` ran from a clean clone
of 1b3f100 with an empty build folder, 35 minutes from the first synthesis
to the summary. RTL, flow and layouts are release 1.3.1's: both final DEFs
are byte-equal to r22's. What changed is simulation alone: the SRAMs run on
the project's model (r23) in the bench, in sign-off's netlist simulations
and mutant runs, and in the netlist checks, and the bench has three runs of
a failing BIST (r24).

A first run from a clean clone of 7b9038e built the same layouts and failed
gatesim at both levels on the three bist_fault runs, from every start::

    FAIL  gatesim      18 of 24 items passed, 558 s
            fail synth/test=bist_fault,sram_fault=dut.u_core.g_row_1_...: fails from seed1, seed2, seed3, ones:
            %Error: ldpc_sram_models.sv:230: Assertion failed in lawsonite_ldpc_tb.dut.u_core.u_g_row[0].u_cnu...

The netlists that the command simulates put ``u_`` in front of every instance
name, so the plusarg named no instance and the model stopped each run (r24).
ldpc_core was SIGNOFF FAIL on gatesim alone, and the top on gatesim and on
levels, which reads the block's verdict; every own check passed. The model
now ignores a ``u_`` prefix (1b3f100), and the second run is the release.

=====================  ==============================  ==============================
                       ldpc_core                       lawsonite_ldpc
=====================  ==============================  ==============================
verdict                SIGNOFF PASS, 29 passed         SIGNOFF PASS, 30 passed
setup (slow)           +0.433 ns                       +0.765 ns
recovery (slow)        +0.304 ns                       +1.285 ns
hold (fast)            +0.105 ns                       +0.098 ns
power (workload, typ)  182.9 mW                        184.5 mW
IR drop at peak        VDD_DEC 0.10%, VSS 0.10%        VDD 0.04%, VDD_DEC 0.57%,
                                                       VSS 0.55%
bench                  12 runs, 15 of 15 items         12 runs, 16 of 16 items
gatesim                24 of 24 items                  24 of 24 items
coverage               99.0% lines, 97.9% branches     99.0% lines, 97.2% branches
mutants                29 of 30, 19 of 20 control      27 of 30 (26 needed), 19 of 20
record                 every figure within its         every figure within its
                       tolerance                       tolerance
=====================  ==============================  ==============================

Survivors: ldpc_core 10 and control 99; the top 12, 14, 24 and control 98
(what each rests on: README, Status). signoff/pending is empty.

Own checks, all PASS:

.. code-block:: text

   own scan-shift      PASS  18 chains, 15028 flops, 0 wrong bits, and a cut chain fails
   own decoder-off     PASS  20183 clk cycles with no unknown, 8 frames decoded, and a missing isolation fails
   own bist-netlist    PASS  pass 2602 clk cycles after the request, and a defective macro fails
   own flat-timing     PASS  setup +0.583 ns (func at slow), hold +0.094 ns (func at fast), 0 failing ends in 6 runs
   own ir-maps         PASS  VDD_DEC over both levels 0.46 %, VDD 0.17 %, limit 2.0 %, at 1.25 times peak power
   own check-layout    PASS  18 passed, 0 failed
   own sram-timing     PASS  hold into the SRAMs +0.145 ns, read setup +1.146 ns, clock lead 1.186 to 1.488 ns at slow
   own clock-balance   PASS  top clk against block slow +0.048 ns, typ -0.026 ns, fast -0.048 ns (bound 0.060 ns)
   own power-groups    PASS  182.8644 mW summed by group, 14763 flops

   SIGNOFF SUMMARY PASS: 31 pass, 0 open, 0 fail, 0 not run

Then ``make views`` in the same clone: 24 of 24 read-backs pass (READBACK
PASS) for release 1.3.2, readback.txt naming commit 1b3f100 and the DEFs'
hashes 1830f292994b (ldpc_core) and 31e1d974d14c (top). ``make views-fault``
fails every read-back on its bad input, and ``make signoff-summary-fault``
catches 10 of 10 planted faults.

CI on a clean clone of 1b3f100 with an empty HOME (``.ci/run``, JOBS=4,
beside this run): 31 of 31 steps in 1,349 s, the SRAM model comparison and
its negative control among them. A CI run on 5b256b2 had failed one step,
the syndrome fault trial, which still built the bench on the kit's SRAM
models (fixed at 4c22cb4, r24).

Not run
-------

* The trim stage changed no cell on this layout, as in r22.
* make mutant-proofs was not rerun for this release outside CI; CI on
  1b3f100 ran it and its controls (PASS).
