r32: release 1.6, five sequencer and serializer faults mended, both levels laid out anew
========================================================================================

Release 1.6 carries register map revision 2 in the sources (release 1.5.1's
patches folded in, e971faf) and mends five faults of ldpc_core (73b9094).
Both levels were laid out anew from that RTL with release 1.5's spare
clusters and the 6.0 ns constraints, and judged by sign-off's timing groups
between attempts. All runs were made on the main build.

The five faults
---------------

Each has a test at ldpc_core (tests/unit/core) and one at the top (the
bench, as the second test of a run). Each test was run on the RTL before the
mend (release 1.5.1's: 1209690 with eco/rtl.patch) and failed, and passes on
73b9094.

=====================  ======================================  ================================================
fault                  tests (block; top run)                  before the mend
=====================  ======================================  ================================================
in_ready after a       length_hold; framing +then=length_hold  block 19 errors ("in_ready high 1 cycles after
length drop                                                    the in_last of a short frame", "in_ready low
                                                               after beat 1 of a frame"); top BENCH FAIL
discard run not a      discard_wait; stall +then=discard_wait  block 99 errors (sts_stream_wait 0 through the
stream wait                                                    discard run); top: pwr_ack low 54 cycles after
                                                               pwr_req at PD_TIMEOUT 14
BIST during a drain    bist_drain; resets +then=bist_drain     block 14 errors (BIST ran 0 to 6 cycles after
                                                               cfg_drain); top: STATUS 0x08 for 0x20,
                                                               IRQ_STATUS 0x02 for 0x04
frame delivered whole  flush_last; power +then=flush_last      block: out_last on F + 2 delivered and counted;
counted as a drop                                              top: DROPS 0x00020000 for 0x00010000
hand-over waits        handover_wait;                          block 15 errors (14 cycles counted); top: 2 of 2
counted                backpressure +then=handover_wait        frames lost at PD_TIMEOUT 0 and 4, 1 of 2 at 8
=====================  ======================================  ================================================

The mends:

* The input port no longer closes on a nearly full length-drop counter,
  whatever the frame state. A short frame's drop closes it from the cycle
  after its in_last until that drop's pulse has been sent: four cycles, or
  six if a long frame's drop is still being reported (a run of the mended
  RTL shows it, and doc/interface.rst says so). A long frame's
  discard run keeps it open.
* The drain counts every cycle of a discard run (the input buffer's discard
  flag, in_discard), and no longer counts the decoder waiting at the
  hand-over.
* BIST starts only with the port enabled and neither drain nor flush.
* A flush on the edge that takes out_last leaves the frame delivered and
  uncounted.

The three formal harnesses that instantiate the sequencer take in_discard
free under in_discard -> in_frame; ``make mutant-proofs`` passes 6 of 6 and
its negative controls fail. The unit bench of ldpc_core passes 19 of 19
tests, and the bench 12 of 12 runs at both levels.

Layout attempts
---------------

#. The mended RTL on release 1.5's flow. 0 overflow, 0 router DRC. The
   flow's ECO stage read -0.023 ns at 6.0 ns (out_ready into
   ``u_output_buffer.beat_q[2]``), and sign-off's slack group +0.074 ns, on
   the same path and on ``beat_q[0]`` (+0.075) and ``beat_q[3]`` (+0.097),
   under the +0.10 ns that the 6.0 ns grade asks. The path is the port's
   budget (3.90 ns of input delay from the registers' mean late arrival)
   against the beat count's early clock arrival (1.72 ns with the 5% early
   derate, no common path given back), on 1.26 ns of logic that the ECO
   stage's repair could not shorten. Release 1.5's BIST broadcast path did
   not recur (+0.19 ns and more).
#. The tree stage clocks the registers that take an input's path with under
   0.1 ns of slack after the tree, and over 0.5 ns onward, one buffer later
   (915ae2c): three beat-count bits and two serializer bits on five leaf
   buffers. The flow's ECO stage read +0.142 ns. Sign-off's slack groups,
   with electrical and clocks (port registers within their window of the
   mean), all passed:

   ==================  ====================  ====================
   run                 setup, slow           hold, fast
   ==================  ====================  ====================
   ldpc_core 6.0 ns    +0.192 ns             +0.108 ns
   ldpc_core 150 MHz   +0.858 ns             +0.108 ns
   top 6.0 ns          +0.222 ns             +0.116 ns
   top 150 MHz         +0.738 ns             +0.116 ns
   ==================  ====================  ====================

   The block's worst path at 6.0 ns is now a bank read into the check-node
   transform (``g_row[0].u_bank.g_macro[1]`` into
   ``u_transform.spread[65]``); out_ready into ``beat_q[0]`` reads +0.240 ns.
   ldpc_core's worst recovery path is +0.202 ns.

Figures of the layout (make check-layout, make clock-balance):

* ldpc_core 116,164 placed cells and 17 SRAMs, of them 780 spares (30
  clusters, 10,451 um2, 0.56% of 1,865,943 um2 of function cells), cell area
  1,876,394 um2 (goal 1,934,000). The top 2,237 cells, 52 of them spares
  (599 um2, 1.70%). Utilization 64.0%. No spare is used.
* L 1.731 ns at slow (at most 1.9 ns). Balance of the levels +0.051 slow,
  -0.032 typical, -0.056 fast (bound 0.060 ns) after the top's trim.
* Scan chains: ldpc_core 16 chains of 922 and 923 flops, the top 2 chains
  of 44 and 223 flops.

.. image:: r32-ldpc_core.png
   :alt: routed ldpc_core of release 1.6, three tiers of partial-product and bank strips with the check-node logic between

.. image:: r32-lawsonite_ldpc.png
   :alt: routed top of release 1.6 with ldpc_core as one macro and the always-on strip along its south edge
