r11: release 1.2, UNCORRECTED as a functional ECO on the released top
=====================================================================

Revision 1 of the register map adds UNCORRECTED (0x024), the count of frames
handed to the serializer without converging, and a revision field in
CAPABILITY[11:8] (doc/interface.rst). The change went into the interface
document and the specification first, then into patches (eco/), and was
reviewed before sign-off (doc/design_review.rst, ER-1 to ER-7). The gates
were added to the routed top of release 1.1 by
flow/lawsonite_ldpc/functional_eco.tcl, and the flow's ECO and finishing
stages ran on the result (``make eco-layout``, doc/eco.rst). ldpc_core is
not touched. The whole sign-off of the ECO configuration ran with
``--record`` on the working tree of a186428 (``signoff run
signoff/lawsonite_ldpc_eco.toml -j 6 --record``), with ldpc_core's r08 folder
for the levels check; its layout and views are those of r10.

The scripts, patches and configuration of this ECO are kept at commit
7a73afd, since they left the main line in release 1.3.

Added cells
-----------

=====================  =====  ================================================
cell                   count  what it does
=====================  =====  ================================================
sg13g2_sdfrbpq_1       16     uncorrected_q[15:0], scan flops, RESET_B tied high
sg13g2_xor2_1          16     increment of each bit
sg13g2_and2_1          15     carry chain
sg13g2_and2_1          16     aligned reset of each next-state bit
sg13g2_mux2_1          1      the aclk domain's aligned reset, or aresetn in
                              test mode
sg13g2_nand4_1         4      count below 0xFFFF, by nibble
sg13g2_or4_1           1      count below 0xFFFF
sg13g2_inv_1           1      converged_q inverted
sg13g2_and3_1          1      count enable: frame_q, not converged, below 0xFFFF
sg13g2_nor4_1          2      read address bits [9:6] and [5:4], [2:1] zero
sg13g2_nor2_1          1      read address bits 3 and 0 zero (word 0)
sg13g2_and4_1          2      word 9 and word 0, the latter with ar_full_q
sg13g2_and2_1          1      word 9 with ar_full_q
sg13g2_a21o_1          16     r_data_q[i] D ORed with word 9 and count bit i
sg13g2_or2_1           1      r_data_q[8] D ORed with word 0 (revision 1)
sg13g2_inv_4           1      clock branch on aclk's root, copy of the branch
                              above r_data_q[0]'s leaf
sg13g2_buf_2           2      clock leaves, eight new flops each
sg13g2_tiehi           2      RESET_B of the new flops
=====================  =====  ================================================

::

    cells added    99
    nets routed    134
    cells moved    0
    cells removed  0
    after          setup 0.903 ns slow, hold 0.126 ns fast
    overflow       0
    router DRC     0
    antennas       0

The flow's ECO stage then found four nets over the fanout limit of 8 (the
new reset and read select with 16 loads each, the scan enable net that the
new flops joined, and ar_full_q) and buffered them with eight sg13g2_buf_1,
rerouting 12 nets. No gate needed a start cell to be removed or moved.

Trials on the way
-----------------

* The first trial hung the two clock leaves on the existing branch above
  r_data_q[0]'s leaf. That branch slowed by 0.03 ns, and the new flops were
  clocked 0.14 ns after the register file's others at slow (the review measured
  aclk skew growing from 0.263 to 0.372 ns). A copied branch beside the first
  gives 1.620 to 1.655 ns over all aclk registers at slow.
* Sign-off's parasitics check failed 109 of 1,971 loaded nets: the new cells
  and nets had unescaped brackets, so the DEF and the extraction named them
  apart from the netlist. Its electrical check failed aresetn, which reached
  the new multiplexer without its port buffer. Both are mended in the script
  (070e6cb).

Timing before and after
-----------------------

====================================  ================  ================
figure                                release 1.1, r10  release 1.2, r11
====================================  ================  ================
sign-off setup, func slow             +0.9006 ns        +0.9015 ns
sign-off hold, func fast              +0.1418 ns        +0.1269 ns
flow setup / hold (ECO stage)         +0.903 / +0.050   +0.903 / +0.052
flat setup, func slow                 +0.559 ns         +0.559 ns
flat hold, func fast                  +0.074 ns         +0.074 ns
top clk against ldpc_core, slow/fast  +0.037 / -0.045   +0.037 / -0.045
top aclk against ldpc_core, slow      +0.045 ns         +0.066 ns (shown)
power, workload                       270.4 mW          270.5 mW
====================================  ================  ================

The flow's hold figures carry the port registers' extra 0.1 ns. The new
branch loads aclk's root, which makes every aclk register about 0.015 ns
later at slow; the clock balance shows aclk without judging it.

Scan
----

Chain 17 grows from 205 to 221 flops, led by uncorrected_q[0] to [15] ahead
of frames_q[30]. The scan shift simulation on the ECO'd netlist
(``make eco-scan-shift``):

::

    lawsonite_ldpc: 265 scan flops, 265 on chains
    chain 16:   44 flops, 1180 bits compared, 0 wrong
    chain 17:  221 flops, 1003 bits compared, 0 wrong
    scan shift: every chain passes, and a cut chain fails

The released chain report, with chain 17 at 205 flops, fails on the ECO'd
netlist (``make eco-scan-shift-fault``).

Equivalence and sign-off
------------------------

``make equiv-lawsonite_ldpc_eco`` proves the ECO'd netlist equal to the
patched RTL with scan held off; its negative control (one carry AND turned
into an OR) is found different on s_axi_rdata[12].

::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0
    planted: sg13g2_and2_1 \u_regfile.eco_carry_and[10] ..., now a sg13g2_or2_1
    Found difference for PO: s_axi_rdata[12] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

    PASS  frozen       5 of 5 items passed
    PASS  goals        8 of 8 items passed
    figures: cells_added=107 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=203
    SIGNOFF PASS lawsonite_ldpc_eco: 31 passed; not applicable: rebuilt, faults, record

equiv compared the ECO'd netlist with the patched RTL's synthesis and rtl
with the patched RTL itself, both with scan held off. The goals are
cells_moved 0, cells_removed 0, cells_added at most 131 (107) and
nets_rerouted at most 300 (203).

Bench, coverage and mutants
---------------------------

The patched bench runs nine tests in sign-off (13 of 13 items, 11.3 s
together), ``uncorrected`` among them. Saturation runs in a bench of the
register file alone (tests/eco/uncorrected_saturation_tb.sv), which deposits
0xFFFD because counting to 0xFFFF from the ports would take over 60 million
clk cycles. ``make eco-bench-fault`` shows a counter that also counts
converged frames failing both benches and a counter without saturation
failing the register-file bench.

Coverage: lines 98.5% (1,116 of 1,133), branches 96.6% (490 of 507). Mutants:
86.7% of 30 (26 caught, one proved equivalent, one set aside) and 90% of 20
in control logic. The six survivors are those of the top in r08 and r10 with
the same numbers (four need a faulty memory cell and the unit bench catches
them, two are equivalent). The draw took no mutant from the new lines of the
register file, so their mutation test is the two planted faults of
``eco-bench-fault`` and the review's netlist copy with the count enable
inverted, which the review's bench failed 155 times.

Own checks on the ECO'd netlist
-------------------------------

Scan shift (above), decoder-off (20,183 clk cycles without an unknown, a
missing isolation fails), netlist BIST (pass 2,602 clk cycles after the
request, a defective macro fails), flat timing in every mode (setup +0.559,
hold +0.074 ns), and the clock balance (clk within 0.06 ns at every corner)
pass. The IR maps of the ECO'd top run in the release run (r12).

Picture: runs/r11-eco-cells.png, the region of the added cells (flops
orange, clock cells yellow, other added cells red) in the south rows between
the die edge and ldpc_core.
