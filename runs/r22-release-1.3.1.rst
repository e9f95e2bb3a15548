r22: release 1.3.1 from a clean checkout
=========================================

``make signoff RELEASE=1 SIGNOFF_JOBS=12 THREADS=8`` ran from a clean clone
of e1f472c with an empty build folder, 36 minutes from the first synthesis
to the summary. It rebuilt ldpc_core cell for cell as in release 1.3 and the
top on the restored pins, with the clock balance trim, and both final DEFs
equal those of r19's build. The sign-off ran under the release bars, which
also compare each level's figures with runs/signoff.csv.

A first run from a clean clone of 4366341 built the same layouts and failed
one more item at the top, the record check on its wire length::

    FAIL  record       21 of 22 items passed, 0 s
            fail wire_length_um: 1.1711e+05, recorded as 1.0259e+05 (within 2.05e+03)

The pins back at release 1.2's places lengthen the top's wires from r17's
102,589 um to 117,112 um. That figure alone was renewed with ``signoff run
signoff/lawsonite_ldpc.toml --only routing --record`` on the same layout
(e1f472c). Every other figure of both levels stayed within its tolerance of
r17, power and area among them.

=====================  ==============================  ==============================
                       ldpc_core                       lawsonite_ldpc
=====================  ==============================  ==============================
verdict                SIGNOFF PASS, 29 passed         SIGNOFF FAIL, 29 passed,
                                                       failed: mutants
setup (slow)           +0.433 ns                       +0.765 ns
recovery (slow)        +0.304 ns                       +1.285 ns
hold (fast)            +0.105 ns                       +0.098 ns
power (workload, typ)  182.9 mW                        184.5 mW
IR drop at peak        VDD_DEC 0.10%, VSS 0.10%        VDD 0.04%, VDD_DEC 0.57%,
                                                       VSS 0.55%
coverage               98.3% lines, 97.2% branches     98.5% lines, 96.6% branches
mutants                28 of 30, 16 of 20 control      25 of 30 (26 needed), 18 of 20
record                 every figure within its         every figure within its
                       tolerance                       tolerance
=====================  ==============================  ==============================

The top fails on its mutant draw alone, 25 of 30 against 26, with survivors
12, 14, 20, 21 and 24. 12 and 14 are proved to change no output by ``make
mutant-proofs`` (r20), which sign-off's own prover leaves undecided. 20, 21
and 24 need a faulty SRAM cell (signoff/pending).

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

   SIGNOFF SUMMARY FAIL: 29 pass, 0 open, 2 fail, 0 not run

The two failing summary lines are the top's sign-off and its function
checks, both for the mutant item. check-layout includes the pin comparison:
282 shapes of ldpc_core and 279 of the top equal their tables in both the
final DEF and the abstract LEF.

Then ``make views`` in the same clone: 24 of 24 read-backs pass (READBACK
PASS), the two LEF read-backs with every pin equal to its table. ``make
views-fault`` fails every read-back on its bad input, and ``make
signoff-summary-fault`` catches 10 of 10 planted faults.

On main after the release commit, ``make mutant-proofs`` passed its six jobs
(longest 276 s) and ``make mutant-proofs-fault`` its seven controls.

Not run
-------

* The trim stage changed no cell on this layout (r19), so its resizing and
  incremental routing ran only in r19's trial with the CTS chain sizing off.
* CI is not part of this run; it ran on a clean clone of main afterwards.
