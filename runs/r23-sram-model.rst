r23: the project's SRAM models against the kit's
================================================

ldpc_core uses three SRAM macro kinds of the kit: two one-port kinds of 256
words (48 and 64 bits) and one two-port kind of 256 words of 32 bits. The
design ties A_CLK and A_BIST_CLK (and B_CLK and B_BIST_CLK) to one clock and
A_DLY to 1. sim/sram/ldpc_sram_models.sv is the project's own simulation model
of all three, with a stuck-at defect that +sram_fault plants in one instance.
The comparison below runs it against the kit's models, as the simulator runs
them for the netlist checks (-DFUNCTIONAL, no specify blocks). It found no
difference. At 9a592df the model's plusarg parser was rewritten so that Icarus
Verilog builds it too (a task in place of a function with outputs); the
comparison and its negative control gave the same lines again on that
commit.

The comparison
--------------

``make sram-model-compare`` (mk/sram_model.mk) copies the kit's two core
models and three macro files into ``$(BUILD)/checks/sram_model/kit_models.v``,
renames the three macros to kit_*, and puts a time unit in front. The bench
tests/sram_model/sram_model_tb.sv holds, for each kind, the kit's macro and
the project's macro on the same pins. It runs in the simulator through
``sim_run`` of tools/sim.mk in four states, and compares both models' outputs
with ``!==`` at every tick, so an X against a 0 or 1 is a mismatch.

The traffic comes from ``$random`` with a fixed seed for each kind, so a run
repeats exactly (two runs gave byte-equal logs). It has two phases:

* 100,000 cycles of 10 ns with all four clocks from one, as in the design.
  Inputs change 2.5 ns after the rising edge, and the outputs are compared
  just before.
* 150,000 ns with A_CLK, A_BIST_CLK, B_CLK and B_BIST_CLK of their own (10,
  14, 12 and 16 ns), edges on whole nanoseconds and a tick half way between.

In every tick each side of each port draws MEN (90% on), an access (idle,
read, write or write-through), DLY, an address, data and a mask. Masks are all
ones, zero, random or a random field, and 3% of data and mask words carry one
to three X bits. Half the addresses go to eight words, so reads find written
data and the ports meet. BIST_EN toggles in runs (4% a tick). The 2P kind's
port B takes port A's address in a quarter of the ticks, which gives writes
and reads of one word across the ports at the same edge. Words 128 to 255
take no write for the first 20,000 cycles and words 252 to 255 never do.

Two things were kept out because the kit's model does not define them:

* BIST_EN changes only while the port's two clocks are equal. Otherwise the
  select itself can make a clock edge, at which both models see the other
  inputs switch at once and the result rests on the order of their
  continuous assignments.
* Both ports of the 2P kind never write one word at the same edge. The kit
  leaves the word to the order in which the simulator runs its two always
  blocks. The bench turns port B's write into a read instead.

The bench fails on any mismatch, and also when a port saw no read,
write-through, partial write, BIST access, disabled edge or read of an
unwritten word, when the 2P kind saw no cross-port write and read, or when a
kind never read an X. The target then checks each kind's summary line and
fails if one is missing, shows a mismatch or has fewer than 100,000 cycles.

Results
-------

Run on ec894db with ``make sram-model-compare``, in 0.9 s::

    SRAM MODEL 1P_256x48 cycles 112876 reads 66151 bits 12000048 x_bits 316288 mismatches 0
    SRAM MODEL 1P_256x64 cycles 112752 reads 65941 bits 16000064 x_bits 448522 mismatches 0
    SRAM MODEL 2P_256x32 cycles 112849 reads 134155 bits 16000064 x_bits 445270 mismatches 0

=========  =======  ==========  =========  ===========  =======  ========  ==========  ==========
kind       port     cycles      reads      write-thr.   partial  BIST      unwritten   mismatches
=========  =======  ==========  =========  ===========  =======  ========  ==========  ==========
1P_256x48  A        112,876     66,151     25,546       33,822   44,791    3,076       0
1P_256x64  A        112,752     65,941     25,377       33,508   45,631    3,112       0
2P_256x32  A        112,849     65,984     25,334       33,648   43,649    3,060       0
2P_256x32  B        110,928     68,171     21,884       28,863   44,796    3,033       0
=========  =======  ==========  =========  ===========  =======  ========  ==========  ==========

Cycles are rising edges of the clock that the port selects, 100,000 from the
common clock and the rest from the separate clocks. Bits are the output bits
compared (250,001 ticks times the width and the ports), and x_bits those of
them that the kit's model gave as X. The 2P kind had 14,067 edges at which one
port wrote and the other read the same word.

Negative control
----------------

``make sram-model-compare-fault`` runs the same comparison on three copies of
the project's model under ``$(BUILD)/checks/sram_model_fault``, each with one
line changed for one kind. Each must fail, its first mismatch must name the
planted case, and the other two kinds must stay at 0 mismatches. All three
did, in 2.6 s for the whole target:

=========  ============================================  ==========  =========================================================
kind       planted difference                            mismatches  first mismatch
=========  ============================================  ==========  =========================================================
1P_256x48  write-through returns the old word            91,337      port A at 52.5 ns after BIST write-through of word 72
1P_256x64  mask bit 5 always set                         53,449      port A at 72.5 ns after write-through of word 4, bit 5
2P_256x32  port B reads port A's write of the same edge  36,317      port B at 42.5 ns after read of word 3
=========  ============================================  ==========  =========================================================

The mismatches here count compared output words, not bits. The same target
runs the clean model with ``+sram_fault=sram_model_tb.u_none.g_macro.u_model:3:0:sa1``
for 100 cycles. The model stops the run with "selects 0 SRAM instances", and
the bench prints CHECK FAIL as well. That short log then fails the summary
check on its cycle count, and with the 2P line removed on the missing kind.

One run by hand, outside the target, was the clean comparison with
``+sram_fault=sram_model_tb.u_2p32.g_macro.u_model:3:0:sa1``. The model
reported the defect on that instance alone, and the 2P kind failed with
16,560 mismatches (the first on port B at 42.5 ns, a read of word 3), while
both one-port kinds stayed at 0.

What the kit's model has and the project's has not
---------------------------------------------------

* Specify blocks with a CLK to DOUT path of 1.0 per port clock, $width on
  every clock and $setuphold on enables, address, data and mask, gated by
  access conditions (A_RW_ACCESS and the like). They do not matter because
  the design is simulated without delays: FUNCTIONAL leaves them out, and
  tools/sim.mk turns specify blocks off as well.
* Delayed copies of the inputs (``*_DELAY``) that the timing checks drive, and a
  notifier. The notifier is never read by the core models, so even with
  timing on a violation only prints a message and never corrupts a word.
* The 2P core's reals time_a and time_b, set to $realtime at each edge and
  never read.
* The 2P core's P_FORCE_ERROR, P_ERROR_ADDR and P_ERROR_PATTERN parameters,
  which no statement uses (the macro files do not set them). The project's
  defect is +sram_fault instead.
* Messages. The kit's models print nothing in FUNCTIONAL mode, and the timing
  checks' messages exist only without it.
* ```celldefine``, which affects only how tools treat the module (for example
  in coverage or dumps), not its function.
* No time unit. The copy gets 1ns/1ps in front, since the simulator warns
  about a module without one beside the bench's. With zero delays the unit
  changes nothing.
* Internal names. tests/unit/core/tb_core.sv writes words through
  ``u_macro.i_SRAM_1P_behavioral_bm_bist.memory`` and
  ``u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr``. The project's model keeps
  its words in ``u_macro.u_array.words``, so that bench runs only on the
  kit's models.

Not checked
-----------

* X was driven on data and mask bits only, never on addresses, enables,
  BIST_EN or the clocks. Both models use the same comparisons there
  (``== 1'b1`` on enables and selects), but no run compared them.
* Two writes to one word at the same edge of the 2P kind, and BIST_EN
  changes that make a clock edge, for the reasons above.
* The kit's models with their specify blocks. The comparison ran in the
  simulator alone; Icarus Verilog builds the project's model and runs the
  bench's three bist_fault runs on it (tb/run.sh -s icarus, all three BENCH
  PASS), but was not used for the comparison.
* The negative control runs only a +sram_fault that names no instance. The
  run with a real instance above was made once by hand.
