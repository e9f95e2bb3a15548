r08: the 1.6:1 outline, the ECO stage and whole sign-off
=========================================================

The locked outline goals set at RTL freeze (die area at most 5,590,000 um2,
aspect ratio 1.59 to 1.61) were missed by the r07 layout, whose die was
3092.16 x 1840.86 um. ldpc_core had to lose about 100 um of width. Its width
was the input macro pair (596 um), the bank strips (2,149 um) and the output
buffer's own column east of them (149 um plus its halo).

Floorplan
---------

The output buffer's inputs from the variable nodes are narrow (22 nets at the
floorplan), but out_ready enables all 720 serializer flops within the 2.266 ns
that the port budget leaves in ldpc_core, so the buffer must stay beside the
out_* pins. We judged two arrangements on the same outline (ldpc_core
2908.80 x 1806.42 um) at placement and routing, each from the same netlist:

=================================  ====================  ====================
figure                             A: buffer in the      B: buffer at the east
                                   west region           end of tier 1
=================================  ====================  ====================
placed setup, slow                 -0.296 ns, 800 ends   met
worst placed path                  out_ready to          \-
                                   serial_q, 1.06 ns of
                                   it in 2.2 mm of wire
global route overflow              0                     0
routed setup / hold (flow)         +0.084 / +0.084 ns    +0.295 / +0.074 ns
cells after routing                114,372               112,810
insertion delay, slow (view)       1.361 ns              1.437 ns
SRAM clock lead, slow              0.37 to 0.56 ns       0.40 to 0.50 ns
routed wire length, ldpc_core      6,414,276 um          6,348,179 um
top: routed setup / hold (flow)    +0.275 / +0.060 ns    +0.730 / +0.047 ns
=================================  ====================  ====================

B is built (commit 88f6c28). Tier 1 is 40 um taller than tiers 0 and 2, and a
470 x 455 um region at its east end, under its bank strip, holds the output
buffer. The strips start at x = 640 um, so a column of about 20 um is left
between the input macros and tier 0. At global placement the regions fill to
57.5% (tier 0), 68.0% (tier 1), 63.5% (tier 2), 62.7% (output buffer) and
53.2% (west). doc/specification.rst gives the derivation and the macro
positions. A third arrangement was not needed, since B meets the outline.

.. image:: ldpc_core.png
   :alt: routed ldpc_core of r08: three tiers, tier 1 the tallest, with the output buffer at its east end

.. image:: lawsonite_ldpc.png
   :alt: routed lawsonite_ldpc of r08: ldpc_core with the south strip, the two columns and the northeast keep-out

The first whole sign-off of this layout failed one electrical item: the slew
at A_DIN[46] of g_row[0]'s upper partial-product macro was 0.708 ns against
0.595 ns. The flow read it at 0.628 ns. The routing stage had lost its repair
on routes when that moved into the new ECO stage, which at first repaired
only setup and hold. The ECO stage now runs the design repair with 15% of each
slew and load limit in hand (87f35c8). On this layout it added 2 cells,
resized 2 and routed 6 nets again, and the whole sign-off was started again.

The top's rows then reached the die edge, so the last row's rails and the
wells of the edge cells stood up to 0.63 um outside the die in the merged
GDS (found by the views' read-back). The top's core now keeps two sites from
the west and east edges and loses its top row (6974a66). This moved only the
top.

ECO stage
---------

flow/common/eco.tcl runs between routing and finishing on each level. It
extracts the routed database, repairs slew and load limits with 15% in hand
and, where setup or hold is below its margin (0 in the build), repairs
timing. Only new and resized cells may move. The touched nets are routed
again incrementally, and the router's check and the antenna check run on
every output of the stage. Its record, eco/eco.rpt, on r08:

::

    ldpc_core       before  setup 0.295 ns slow, hold 0.074 ns fast
                    limits before  1 slew, 0 capacitance, 0 fanout violations
                    changes 2 cells added, 2 resized, 0 removed, 6 nets routed again
                    after   setup 0.295 ns slow, hold 0.074 ns fast, 0 slew violations
                    overflow 0, router DRC 0, antennas 0
    lawsonite_ldpc  before  setup 0.654 ns slow, hold 0.054 ns fast
                    changes none: no limit broken and no setup or hold path below its margin

A trial on the A layout with margins of 0.15 ns (setup) and 0.12 ns (hold)
added 1,365 cells, resized 203, routed 2,757 nets again and left 0 router
and antenna violations (setup +0.084 to +0.141 ns, hold +0.084 to
+0.145 ns), so the repair branch was seen to work on a routed database.

Whole sign-off
--------------

Both levels were run through ``signoff run`` whole, in every mode (ldpc_core:
func and scan_shift; the top: func, decoder_off and scan_shift), with
``--record``, from a clean clone of commit 87f35c8 (ldpc_core) and fe9a5c8
(the top, after 6974a66 moved its rows). runs/signoff.csv holds the figures.

ldpc_core: SIGNOFF PASS, 28 checks passed and six had nothing to judge. The
run took 80 minutes with ``-j 11``, most of it in DRC with the extra rules.

::

    PASS  slack        setup/func/slow_1p08V_125C: 0.4885 ns, g_row[1].u_bank.g_macro[1].u_sram.read_q[11]
                       to g_row[1].u_cnu.u_transform.spread[19]
                       hold/func/fast_1p32V_m40C: 0.09982 ns, g_row[1].u_cnu.u_inverse.u_log.level_2[69]
                       to level_3[73] (scan input)
                       worst of every check: 0.14593 ns, recovery from rst_n to g_row[0].write_owner_q[3]/RESET_B
    PASS  electrical   slew/func/slow_1p08V_125C: 0 pins over; worst ...u_memory.u_high.u_macro/A_DIN[34]
                       0.4947 ns (at most 0.5952)
    PASS  power        total: 268.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           drop/VDD_DEC: 0.1 % (at most 1.2), 1.2 mV; drop/VSS: 0.10158 %, 1.22 mV
    PASS  drc          deck: ran 862 KLayout rules
    PASS  lvs          top/ldpc_core: compared 234627 instances, 113949 nets and 167 ports
    PASS  mutants      all: 28 of 30 caught; control: 16 of 20 caught (2 others proved equivalent)
    PASS  coverage     lines: 98.303 %; branches: 97.179 %
    SIGNOFF PASS ldpc_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

lawsonite_ldpc: SIGNOFF OPEN, 29 passed, open: ir. The run took 13 minutes
with ``-j 12``. Both outline goals pass, and the two IR items still fail for
the cause the tool rows name:

::

    PASS  slack        setup/func/slow_1p08V_125C: 0.65508 ns, out_ready to u_core/out_ready
                       hold/func/fast_1p32V_m40C: 0.079562 ns, s_axi_wdata[10] to u_regfile.w_data_q[10]
    PASS  power        total: 270.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
    OPEN  ir           1 of 3 items passed
            fail drop/VDD_DEC: 0.83283 % (at most 0.4), 9.99 mV at u_core (1493.34, 948.366)
            fail drop/VSS: 0.81108 % (at most 0.4), 9.73 mV at u_core (1482.62, 962.38)
    PASS  goals        die_area_um2: 5.5822e+06 (at most 5.59e+06)
                       die_aspect_ratio/min: 1.6009 (at least 1.59); die_aspect_ratio/max: 1.6009 (at most 1.61)
    PASS  levels       ldpc_core: build/signoff/ldpc_core/report.json says PASS
    SIGNOFF OPEN lawsonite_ldpc (not signed off): 29 passed; open: ir; not applicable: frozen, rebuilt,
    faults, record

The grid analysis still places all of u_core's current at one node in the
block's centre ((1493.34, 948.37) on VDD_DEC), so the two 'tool:' rows stay.
signoff 1.6d was tried on them again: with the block's report not yet
written, it counted u_core at 0 W and passed both items at 0%, so the top's
figure depends on that one node, not on the straps. The project's own
block-feed mesh now draws the block's current pin by pin from the block's own
grid analysis (scripts/ir_maps.py, d65283f). On the r07 runs this raised the
top's share at 1.25 times peak from 0.44% to 0.48% (VDD_DEC) and from 0.44%
to 0.47% (VSS), against 0.5%. The r08 figures of the own checks are r09's,
made by ``make signoff`` from a clean checkout on the same layout.

Before and after
----------------

=================================  =======================  =======================
figure                             r07                      r08
=================================  =======================  =======================
top die                            3092.16 x 1840.86 um     2989.44 x 1867.32 um
aspect ratio, die area             1.680:1, 5,692,172 um2   1.601:1, 5,582,257 um2
ldpc_core                          3011.52 x 1779.12 um     2908.80 x 1806.42 um
utilization, both levels (own)     61.9%                    63.3%
global route overflow              0                        0
setup, sign-off, slow              +0.488 / +0.576 ns       +0.489 / +0.655 ns
(block / top, func)
hold, sign-off, fast               +0.113 / +0.072 ns       +0.100 / +0.080 ns
insertion delay, ldpc_core view    1.355 ns (flow)          1.437 ns
SRAM clock lead, slow              0.33 to 0.52 ns          0.40 to 0.50 ns
ldpc_core cells (placed, routed)   112,484                  112,812
wire length, ldpc_core             6,363,815 um             6,348,225 um
power, workload                    267.2 / 268.7 mW         268.9 / 270.4 mW
IR, ldpc_core VDD_DEC, sign-off    0.13%                    0.10%
IR, top VDD_DEC, sign-off          0.86% (tool row)         0.83% (tool row)
sign-off verdicts                  PASS / OPEN (ir, goals)  PASS / OPEN (ir)
=================================  =======================  =======================

Mutants
-------

Sign-off's draw is the same as in r07, and its checks pass at both levels:
ldpc_core 28 of 30 and 16 of 20 control mutants caught (two proved
equivalent by sign-off), the top 26 of 30 (one proved equivalent, one set
aside) and 18 of 20. Twelve survive, six at each level (control mutants
numbered from 90):

============  ========  =============================================================  =============================================
level, #      draw      mutant                                                         outcome
============  ========  =============================================================  =============================================
block 8       all       ldpc_mbist.v:106, S_MARCH match inverted for ren_q             needs a faulty cell; unit bist_fault catches it
block 10      all       ldpc_vn_lane.v:62, lane 1 posterior clamp 127 becomes 111      equivalent (bound on messages, simulation)
block 95      control   ldpc_mbist.v:106, S_MARCH match stuck at 0 for ren_q           needs a faulty cell; unit bist_fault catches it
block 98      control   ldpc_mbist.v:62, ``element_q != 0`` stuck at 0 in op_read      needs a faulty cell; unit bist_fault catches it
block 99      control   ldpc_sequencer.v:173, vn_done inverted for drop_pending_q      equivalent with test_mode low (proved)
block 110     control   ldpc_mbist.v:106, S_MARCH match inverted for data_q            needs a faulty cell; unit bist_fault catches it
top 12        all       ldpc_mbist.v:91, start inverted as the select of element_q     equivalent (proved)
top 20        all       ldpc_edge_bank.v:52, row 1 macro 0 bist_fail stuck at 0        needs a faulty cell; unit bist_fault catches it
top 21        all       ldpc_sram_1p_256x64.v:61, row 2 low macro never sets fail      needs a faulty cell; unit bist_fault catches it
top 25        all       ldpc_sram_2p_256x32.v:81, row 1 macro 1 compare stuck at 0     needs a faulty cell; unit bist_fault catches it
top 98        control   ldpc_power_seq.v:168, no decoder clock in S_WAKE, S_RELEASE    equivalent (reasoning, simulation)
top 107       control   ldpc_mbist.v:67, men_q stuck at 0                              needs a faulty cell; unit bist_fault catches it
============  ========  =============================================================  =============================================

A scratch copy of the top-level bench that hashes every output at every clk
strobe gave each of the twelve the same digest as the unmutated design in all
eight runs, so no change to tb/ catches them as the bench stands.

* The eight BIST mutants only weaken what a march can detect. The kit's SRAM
  models are fault-free, and the bench may not reach inside the design to
  plant a faulty cell, so they stay survivors of sign-off's check. The unit
  bench's bist_fault (tests/unit/core, 2934116) now flips one cell in each of
  the 17 macros in turn and fails on each of the eight, applied to a scratch
  copy of the RTL; the earlier test missed four of them.
* Block 10: every check message a lane reads is at most 31 and the
  hard-decision symbol costs 0, so the smallest posterior is at most 62 and a
  clamped value (111 or 127) never wins. A monitor over 83,568 lane decisions
  saw at most 45.
* Block 99 and top 12 were proved equivalent with SymbiYosys in a scratch
  folder (block 99 under the property that the decoder never leaves reset
  with flush_q high and cfg_flush low, itself proved with test_mode low;
  both proofs fail when their assumption is removed). The proof files hold
  copies of the RTL with debug outputs and are not committed.
* Top 98: the skipped clock edges during power-up only move three reset
  flops, two of which the first edge sets the same way before the input port
  opens and the third of which every variable-node start reloads. This rests
  on simulation of the power-up (eight full and four aborted), not on a proof.

Not done or open
----------------

* The two IR tool rows at the top stay open (see above).
* The SRAM clock lead (DR-13) stays open: the macro pins pass at both corners,
  but 707 of 4,848 SRAM inputs carry hold delay cells (``make sram-timing``).
* The eight BIST survivors stay survivors of sign-off's check.
