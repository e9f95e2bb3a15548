r20: formal proofs of three mutant survivors
============================================

Three survivors of sign-off's mutant check are proved to change no output.
Sign-off's own prover left them undecided. The numbers and changes come from
``signoff run ... --only mutants`` on both configurations (top draw at the
default seed, block control draw):

=======  =============================  ==============================================
draw     place                          change
=======  =============================  ==============================================
top 12   rtl/ldpc_mbist.v:91            ``start`` inverted as the select of element_q
top 14   rtl/ldpc_output_buffer.v:58    held value of decision_q[647] inverted (bit 3
                                        of symbol 161)
core 99  rtl/ldpc_sequencer.v:173       ``vn_done`` inverted as the select of
                                        drop_pending_q
=======  =============================  ==============================================

``scripts/mutant_copy.py`` writes each mutated module from rtl/ into the
build folder on every run, renamed so that it can sit next to the original
in a miter. No copy is committed. ``make mutant-proofs`` runs the six jobs
under formal/ and passes only if every one ends PASS. ``make
mutant-proofs-fault`` runs the negative controls and passes only if each
fails on its named assertion.

How the proofs are built
------------------------

Each mutant is proved on the module that holds it: a miter of the original
and the mutated copy with shared inputs, asserting that every output is
equal in every cycle from reset. The registers without a reset start with
arbitrary values that are equal in both copies, which is more general than
sign-off's start from zeros. The other modules see the mutant only through
that module's outputs. If the outputs are equal for every input sequence
that obeys the miter's rule, and the rule holds in the original design, then
the mutated design runs cycle for cycle as the original, so no chip output
can differ.

Each rule is a property of the module's neighbours, and it is proved by a
job of its own on those neighbours wired as in ldpc_core or lawsonite_ldpc.
Every other input of that harness is free, which covers whatever the rest of
the design can drive.

=================  ===========================  ===============================  ======  ========
job                compares or proves           rule it rests on                 result  time
=================  ===========================  ===============================  ======  ========
mbist_miter        ldpc_mbist, all 12 outputs   start never in the cycle of      PASS    4 s
                                                done_pulse
bist_start         start never meets done       (sequencer and BIST engine)      PASS    9 s
flush_miter        ldpc_sequencer, all 23       cfg_flush, once taken, stays     PASS    3 s
                   outputs                      high until the next reset
flush_hold         the flush rule               test_mode low                    PASS    0 s
decision_order     the write-order rule         (sequencer and variable nodes)   PASS    411 s
decision_miter     ldpc_output_buffer, all 6    write order, scan_en low         PASS    45 s
                   outputs
=================  ===========================  ===============================  ======  ========

Times are wall times of the last ``make mutant-proofs`` (1 s or less shows
as 0 s). Every job uses abc pdr except decision_miter, which is proved by
k-induction of depth 4.

BIST start (top 12)
-------------------

With the select inverted, element_q is cleared in every idle cycle without
``start`` and kept in the cycle with it. It differs from the original only
after a test, when it still holds 6 in the first idle cycle. A start in that
cycle, which is exactly the cycle of done_pulse, would run the march from
element 6. ``bist_start`` proves on ldpc_sequencer and ldpc_mbist, connected
as in ldpc_core, that mbist_start and mbist_done are never high together.
After done the sequencer must see a new request and pass B_CLOSE and B_CHECK
before it can start the engine again.

Held decision bit (top 14)
--------------------------

The decision register loads only through its clock gate, so the mutated
bit flips on every decision write except symbol 161's. It equals the
original's bit again after an even number of writes. The rule for the
buffer is that a copy into the serializer comes only when the number of
decision writes since the last write of symbol 161 is even.
``decision_order`` proves it on ldpc_sequencer and ldpc_variable_nodes,
connected as in ldpc_core, with the syndrome flag and the check-node done
flags free. It also proves the count behind it: when a phase ends, exactly
18 writes have followed symbol 161's.

The buffer's gated clocks need a two-edge model (multiclock), with the
kit's gate cell taken from the unit benches' behavioural model
(tests/unit/common/clock_gate_cell.v). The inputs move on the falling edge,
as they do from ldpc_core's flops. PDR did not converge on the miter in
25 minutes, so the job states the induction invariants as assertions: all
bits of decision_q except 647 equal, bit 647 different exactly when the
write count is odd, and the serializer, its control and both gate latches
equal. With them, k-induction proves every assertion.

The miter also assumes scan_en low. With scan_en high the decision gate
opens in every cycle and the bit flips without a write. That is scan shift,
which the RTL does not describe, because the chains are stitched after
synthesis. Sign-off likewise sets aside a mutant that shows only when a
gate's test pin rises. This assumption is an operating condition and is
not proved.

drop_pending (block control 99)
-------------------------------

The mutant sets drop_pending_q while a variable-node pass is still running
with flush_q high, instead of at its end. The original drops the frame
anyway if flush_q is still high at the end of the pass or at the handover.
So the two differ only if cfg_flush rises and falls again while a frame is
being decoded. ``flush_hold`` proves on lawsonite_ldpc that this cannot
happen. ldpc_core is replaced by a stand-in with free outputs that keeps its
own copy of the sequencer's flush_q, and the register file is cut to a free
pd_timeout. The assertion is that no edge of core_clk out of reset sees
flush_q high with cfg_flush low. The power sequencer drops cfg_flush only on
the edge that also stops the decoder clock, and the domain reset follows
before the clock runs again. The job holds rst_n low for the first four clk
edges and needs test_mode low.

On its own, ldpc_core with a free cfg_flush can show this mutant, so the
proof holds for the block as lawsonite_ldpc drives it.

Negative controls
-----------------

``make mutant-proofs-fault``, all as expected:

.. code-block:: text

   PASS  mbist_miter     no_start_rule    fails at outputs_equal, step 2571 (36 s)
   PASS  flush_miter     no_flush_rule    fails at outputs_equal, step 7 (2 s)
   PASS  flush_hold      no_test_rule     fails at flush_never_falls, step 57 (61 s)
   PASS  decision_order  odd_writes       fails at eighteen_at_done, step 257 (10 s)
   PASS  decision_order  odd_writes_copy  fails at even_at_copy, step 260 (9 s)
   PASS  decision_miter  no_order_rule    fails at serializer_same, step 4 (13 s)
   PASS  decision_miter  no_scan_rule     fails at decision_647, step 2 (5 s)

The traces show the expected cause:

* no_start_rule: a start in the done cycle, after which the mutant marches
  from element 6.
* no_flush_rule: cfg_flush high for one cycle in the first pass. At the
  handover the original copies the frame and the mutant drops it.
* no_test_rule: with test_mode high the decoder's clock and reset bypass the
  power sequencer, and a chip reset in S_DRAIN ends the flush under a running
  decoder.
* odd_writes: a copy of ldpc_variable_nodes, written by the same script,
  makes its last decision at cycle 248 instead of 250, so 17 writes follow
  symbol 161's. The count fails at the end of the first pass, and without
  the count the copy rule fails at the handover.
* no_order_rule: a copy after one other write puts different frames into
  the two serializers.
* no_scan_rule: scan_en opens the gate, and bit 647 flips without a write.

The two decision_miter controls stop at the first different register rather
than at out_data. Symbol 161 leaves on the 14th beat. Bounded searches for
that beat were stopped after several minutes at depth 18 of about 40 steps,
so the controls start from zeros and name the invariant that breaks first.

What is left
------------

* scan_en low (top 14) and test_mode low (core 99) are assumed as operating
  conditions, not proved.
* Each rule is proved with every other input of its harness free. This is a
  superset of what the rest of the design drives, so a PASS carries over.
  Wiring that differs from ldpc_core's would not be noticed by the jobs.
* All proofs finished well within the hour, so no bench checker was needed.
* Sign-off still counts these three as survivors, because its prover gives
  up first. These jobs are the record that they change no output.
