r15: clock gating in ldpc_core, the SRAM clock lead, and their layout trials
=============================================================================

The RTL of 8508888 puts 13 clock gates into ldpc_core (specification, clock
gating): the transform and running product of each check-node unit behind a
sweep gate, its output product and inverse behind a backward gate, the three
lanes, the shuffle and the syndrome behind gates opened by the variable-node
phase, and the output buffer's decision register and serializer behind gates
opened by their own loads. Each change names the r14 figure behind it: the
groups hold 12,242 of the 14,763 flops and 115.3 mW of flop and leaf power,
and their windows leave 67.6 mW of it idle at the workload.

``make activity`` on the gated RTL: every gate's enable equals its group's
window in each of the 43,750 workload cycles (0 mismatches), and the
negative control, the output gate on the sweep's enable, gives 40,047
mismatches and fails.

Trials
------

All trials ran the flow on ldpc_core with 8 threads from placement or the
tree stage on; the figures are the flow's own (estimate at the tree stage,
extraction after routing). Area is cell area without fill; the goal is
1,850,710 um2.

====  ============================================  ==========  ===========  =========  ============
run   change                                        latency     hold cells   area um2   result
                                                    slow, ns    added
====  ============================================  ==========  ===========  =========  ============
T1    gates, flow as in release 1.2                 1.99 tree,  708 tree,    1,866,992  over area
                                                    1.92 route  2,098 route
T2    the tree builder allowed to copy gates        1.99        708          same       no change
T3    ungated registers behind a root of their      2.11-2.48   975          1,911,929  worse
      own, each gate's tree built apart
T4    gate copies for every 32 nearby registers     1.73-1.84   \-           \-         no better
      (595 copies) ahead of the tree
T7    chains grouped by gate branch, 1/20 of        1.86 route  562 tree,    1,853,756  power
      Metal2 kept back                                          316 route               185.7 mW
T8    the 13 gates beside the clock pin             2.11-2.19   572          \-         worse
T10   tie cells of the SRAMs shared by 8, 4 or 2    \-          \-           +1,200     split again
 -15  neighbouring pins                                                                 by repair
T16   small inverters at the leaves                 1.84-1.95   115 tree     -3,000     overflow
                                                                                        1 track
T17   no Metal2 kept back in ldpc_core              1.82 route  281 route    1,847,154  routes clean
T18   SRAM tree rebuilt to the windows              1.81 route  \-           1,841,201  167 inputs
                                                                                        on delay
                                                                                        cells
T21   register tree delayed for both corners'       2.02        \-           1,840,957  70 inputs,
      windows                                                                           balance
                                                                                        +0.066
T23   0.05 ns aimed inside each window, top chain   2.09        \-           1,841,877  25 inputs,
      sized after the removal                                                           balance
                                                                                        +0.053
====  ============================================  ==========  ===========  =========  ============

What the trials showed:

* The tree builder makes every gate a sink at the leaf level of the tree from
  clk, builds a tree below it, and pads the ungated registers to match. A
  gate therefore adds its own delay and a level to every register, about
  0.3 ns at slow in T1. Building the trees apart (T3) or moving the gates to
  the clock pin (T8) made it worse, and copying the gates down to clusters
  of 32 registers (T4) gave the same latency for 595 more cells. The gates
  stay where placement puts them, and the insertion delay limit moved from
  1.5 to 1.9 ns at slow (DR-8, amended in doc/design_review.rst).
* Most of T1's extra hold cells were on scan inputs: the chains were stitched
  by place alone and crossed between gate branches thousands of times.
  Grouping each chain's flops by the clock net at their pins took the
  route-stage hold cells from 2,098 to 316.
* The first power figure, T7 with sign-off's power check alone (test=workload,
  typical corner): 185.7 mW against 268.9 mW.
* Shared SRAM tie cells (T10 to T15) came back: repair gave every macro pin
  its own tie cell again (1,973 to 2,984 added), and with the tie nets kept
  out of repair it stopped on them. The tie cells stay one a pin.
* One gcell west of bank 1's first macro was one track short in global
  routing with a tenth or a twentieth of Metal2 kept back, once the gates'
  enables joined the shuffle's nets there. With nothing kept back the
  detailed router closed every route with no violation (T17 on).
* The SRAM tree of the r14 study, with the register tree delayed at its root
  until every SRAM meets its window at slow and fast, leaves 25 SRAM inputs
  on delay cells (707 in release 1.2), and 91 delay cells in the block (814).
* The top's chain ahead of its clk registers is cut by whole buffers, too
  coarse against the 0.06 ns bound, and then sized buffer by buffer. A trial
  that sized it again on the routed, extracted top (T24) measured 0.04 ns
  off the flat check at slow, so the sizing stays at the tree stage with an
  offset measured on these layouts.

The committed layout (53ab24a, b405656) is T23's, rebuilt cell for cell by
this run.

Whole sign-off of the layout (b405656)
--------------------------------------

``make all`` and ``make signoff RECORD=1`` from a clean clone of b405656 with
an empty build folder rebuilt T23 cell for cell.

=====================  ==============================  ==============================
                       ldpc_core                       lawsonite_ldpc
=====================  ==============================  ==============================
verdict                SIGNOFF PASS, 29 passed         SIGNOFF FAIL on mutants, 29
                                                       passed
power (workload, typ)  182.9 mW (268.9 in r13)         184.5 mW (270.4 in r13)
setup (slow)           +0.251 ns, out_ready into the   +0.658 ns
                       sequencer
recovery (slow)        +0.304 ns                       +2.215 ns
hold (fast)            +0.105 ns                       +0.115 ns
IR drop at peak        VDD_DEC 0.10%, VSS 0.10%        VDD 0.06%, VDD_DEC 0.57%,
                                                       VSS 0.55%
goals                  power 182.9 of 242.0 mW, area   all four pass
                       1,841,877 of 1,850,710 um2
mutants                28 of 30, 16 of 20 control      25 of 30, 18 of 20 control
=====================  ==============================  ==============================

``make power-groups`` on this run: flops 128.2 to 68.7 mW, clock tree 29.4
to 16.2 mW (the 13 gates counted with it), combinational cells 27.3 to
19.1 mW, buffers 12.5 to 9.0 mW, delay cells 1.03 to 0.01 mW, SRAMs 64.8 to
64.3 mW, in all 268.9 to 182.9 mW (-32%).

Three things failed:

* ldpc_core's setup, +0.251 ns, is below the 0.30 ns that the release keeps.
  Its path runs from out_ready, whose input budget counts from the registers'
  mean clock, into the ungated sequencer, which the tree clocks 0.2 ns before
  that mean now that the gated registers set it. The ECO stage of cee6900
  repairs ldpc_core to 0.25 ns by its own estimate, which resized four cells
  and gave +0.433 ns on a trial of the same layout (sign-off's slack check
  alone).
* The top's mutant draw caught 25 of 30, one short of 26. Survivor 14 inverts
  the held value of decision_q[647] (bit 3 of symbol 161). The gated decision
  register loads only when dec_wr_en is high, and the decision writes of a
  phase always follow symbol 161 with 18 more (lanes 0 and 1 in the first
  half, lane 2's symbols 120 to 179 in the second), so the bit flips back and
  no input can show the mutant. Before the gates the register loaded every
  cycle and the flip count varied. It stays on signoff/pending.
* Two own checks stopped on the gates themselves: the layout check counted
  the 13 gates' test-enable pins as flops (14,776 of 14,763 scan enables),
  and the power report did not know the gate cell. Both scripts now count the
  gates (dbec32f, 1ef8f07).

Every other own check passed: scan shift through all 18 chains, decoder-off,
netlist BIST, flat timing (setup +0.583 ns, hold +0.094 ns), IR maps at 1.25
times peak (VDD_DEC over both levels 0.46%, VDD 0.19%), SRAM timing (every
SRAM in its window, 25 inputs on delay cells) and the clock balance (+0.053,
-0.026, -0.045 ns).
