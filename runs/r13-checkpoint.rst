r13: release 1.2 folded into the sources, checkpoint before any power change
===============================================================================

Commit 934cb5a folds release 1.2 into the sources: UNCORRECTED and the
CAPABILITY revision 0x4C4401A3 in rtl/ldpc_regfile.v, the locked bench in
tb/ with its uncorrected run, and the saturation bench as a unit bench
(tests/unit/top/saturation.sh, negative control make unit-saturation-fault).
The release 1.2 ECO's scripts, patches and sign-off configuration left make,
CI and make signoff; commit 7a73afd holds them. The top is now laid out by its
own flow from the folded RTL, and ldpc_core is release 1.2's.

``make all THREADS=6`` and ``make signoff RECORD=1`` ran from a clean clone of
934cb5a with an empty build folder, then ``make equiv``.

Results
-------

=====================  ==============================  ==============================
                       ldpc_core                       lawsonite_ldpc
=====================  ==============================  ==============================
verdict                SIGNOFF PASS, 28 passed         SIGNOFF PASS, 30 passed
setup (slow)           +0.488 ns                       +0.935 ns
hold (fast)            +0.100 ns                       +0.124 ns
power (workload, typ)  268.9 mW                        270.4 mW
IR drop                VDD_DEC 0.10%, VSS 0.10%        VDD 0.05%, VDD_DEC 0.83%,
                                                       VSS 0.81% (limit 1.2%)
cell area              1,850,708 um2                   31,073 um2
=====================  ==============================  ==============================

Every own check passed, and the summary is SIGNOFF SUMMARY PASS, 30 of 30:

* scan shift through all 18 chains (15,028 flops), and a cut chain fails;
* decoder-off four-state simulation, 20,183 cycles with no unknown, 8 frames;
* netlist BIST, pass 2,602 cycles after the request;
* flat timing across the levels: setup +0.559 ns, hold +0.074 ns;
* IR maps at 1.25 times peak: VDD_DEC over both levels 0.64%, VDD 0.18%;
* floorplan and layout checks, 18 of 18;
* SRAM timing (the check of release 1.2, before the lead was judged): lead
  0.396 to 0.502 ns at slow, hold into the SRAMs +0.095 ns;
* clock balance, top clk against the block +0.006, -0.044 and -0.056 ns at
  slow, typical and fast (bound 0.06 ns).

ldpc_core's layout is release 1.2's cell for cell (112,812 cells, the same
area and slacks). Its power is 0.03 mW below r12's because the folded bench
starts the workload window 40 ns later. The top's regfile gained the
UNCORRECTED counter, so the top has 1,919 cells (1,824 in release 1.1) and its
chain ahead of the clk registers lost three buffers instead of two.
``make equiv`` proved both final netlists equal to the folded RTL (EQUIVALENT,
ldpc_core in 87 s), and sign-off's own equiv and rtl checks passed at both
levels. This run is the baseline of r14.
