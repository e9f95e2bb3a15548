r24: BIST fault runs of the bench, and the mutant draws before and after
=========================================================================

Release 1.3.1 left the top one mutant short of its bar (25 of 30 against 26,
r22). Three of its five survivors (20, 21, 24) and control survivor 107 are
BIST faults that only a defective SRAM cell shows, and the bench, which
drives the ports alone, had no run with one. The SRAMs now simulate on the
project's model (sim/sram/ldpc_sram_models.sv, r23), which plants a stuck-at
cell in one named instance from the plusarg +sram_fault. Both levels'
sign-off configurations name it for all three macro kinds, so the bench, the
netlist simulations and the mutant runs all use it.

Specification
-------------

doc/interface.rst (BIST from software) now says what a failing BIST shows at
the ports and what the decoder does next, from the BIST's specification
(doc/specification.rst, Memory BIST): the request ends like a passing one
with STATUS[4] set as well, so STATUS[2] is low, STATUS[3] and STATUS[4] are
set, IRQ_STATUS[1] is set and irq rises if IRQ_ENABLE[1] is set; nothing is
locked or powered down; the decoder stays on and idle, the input port reopens
and the next frame is decoded as usual; a new request clears the result and
runs the whole march again, so a permanent defect fails every request;
frames decode correctly where the defect lies in a word that no frame uses
(Schedule in the specification), and are not specified otherwise.

The runs
--------

The bench gains the test bist_fault and three runs of it, one for each macro
kind, each with a defect in a word that the specification leaves unused.
The bench now has twelve runs, its limit.

============================================================  ======  ====  =====  =====================================
instance (under dut.u_core)                                   word    bit   fault  why the word is unused
============================================================  ======  ====  =====  =====================================
g_row[1].u_bank.g_macro[0].u_sram.u_macro (2P 256x32)         190     17    sa1    64 x 2 + 62; checks end at 59
g_row[2].u_cnu.u_memory.u_low.u_macro (1P 256x64)             200     40    sa0    words in use: 0-59, 64-123, 128-187
u_input_buffer.u_half_1.u_macro (1P 256x48)                   220     33    sa1    a frame fills words 0-179
============================================================  ======  ====  =====  =====================================

Each run resets and powers up, enables the BIST-done interrupt, and requests
BIST through BIST_CTRL while a frame waits at the input. It checks that no
beat is taken while STATUS[2] is high, that the march takes 2,560 to 3,000
clk cycles, that the request ends with STATUS[3] and STATUS[4] set and
STATUS[2] and STATUS[5] low, IRQ_STATUS[1] set and irq high. The waiting
frame and two more (conv 1 and noise_l10 0) must then decode exactly as the
reference, through both input buffer halves, with the counters matching. A
second request must clear STATUS[3] to STATUS[5] at once, fail again, and be
followed by another correct frame; clearing IRQ_STATUS[1] drops irq while
STATUS keeps the fail. The run without a defect (+test=bist) and every other
run are unchanged; the workload run still reads 43,750 cycles and 700
iteration cycles.

tb/run.sh builds the bench with the project's SRAM model and takes its runs
from design.json. Verilator, all twelve BENCH PASS (9a592df): the three
bist_fault runs take 1.0 to 1.3 s each, the twelve about 19 s in all. Icarus
Verilog (``tb/run.sh -s icarus bist_fault``): the three runs BENCH PASS in 44
to 60 s each.

Runs that must fail, and did:

* bist_fault without +sram_fault: BENCH FAIL, "BIST (defect planted): STATUS
  0000000b, expected a fail", six errors, each on the missing fail bit.
* +sram_fault naming no instance (u_half_2): the model stops the run with
  "selects 0 SRAM instances, not one".
* The three bist_fault runs on the kit's SRAM models (Icarus): BENCH FAIL on
  each, since the kit's model takes no defect and BIST passes.

Mutant draws before and after
-----------------------------

``signoff run CONFIG --only lock,design,bench,mutants -j 6`` on each level.
Before: a clean checkout of 65890cd (release 1.3.1's RTL and bench; lock was
not applicable in that folder). After: 9a592df, the model named in both
configurations and the twelve runs.

=====================  ==============================  ==============================
                       before (65890cd)                after (9a592df)
=====================  ==============================  ==============================
top bench              PASS, 13 items                  PASS, 16 items
top draw (bar 26)      25 of 30                        27 of 30
top survivors          12, 14, 20, 21, 24              12, 14, 24
top control (bar 14)   18 of 20, survivors 98, 107     19 of 20, survivor 98
block bench            PASS, 12 items                  PASS, 15 items
block draw (bar 26)    28 of 30, survivors 8, 10       29 of 30, survivor 10
block control          16 of 20, survivors 95, 98,     19 of 20, survivor 99
                       99, 110
=====================  ==============================  ==============================

Caught by the new runs (mutants/mutants.csv of each run):

=========  =================================================  ================================
mutant     change                                             caught by
=========  =================================================  ================================
top 20     g_row[1] bank, macro 0's fail flag out of the OR   bist_fault, edge bank
top 21     g_row[2] CNU low memory never sets its fail flag   bist_fault, CNU memory
top 107    BIST men_q stuck at 0                              bist_fault, input buffer
block 8    S_MARCH match inverted for ren_q                   bist_fault, edge bank
block 95   S_MARCH match stuck at 0 for ren_q                 bist_fault, edge bank
block 98   element_q != 0 stuck at 0 in op_read               bist_fault, edge bank
block 110  S_MARCH match inverted for data_q                  bist_fault, CNU memory
=========  =================================================  ================================

Top 24 survives: the compare of g_row[1].u_bank.g_macro[1] stuck at 0. A
mutant sits in one instance, and the edge-bank run plants its defect in
g_macro[0] of the same bank; with both defects in one run, macro 0's flag
would hide macro 1's, and the bench has no thirteenth run. The unit bench's
bist_fault flips a cell in every macro and catches it (r08). 12 and 14 rest on
the committed proofs of r20 as before, top control 98 on reasoning and the
power-up simulations of r08, block 10 on the simulation bound of r08 and
block 99 on its proof (r20).

With the pending row still in signoff/pending, the after run failed the top's
mutants on one item only: "nothing fails under the pending row
lawsonite_ldpc:mutants: remove the row". The row was removed at 7b9038e,
which leaves signoff/pending empty.

Netlist checks
--------------

make scan-shift, decoder-off and bist-netlist run on the project's SRAM
model as well (6ebd316), on the release 1.3.1 netlists: all three pass as
before (netlist BIST 2,602 clk cycles, STATUS 0x09). bist-netlist gains a
control that plants a stuck cell through the model
(g_row[1].u_cnu.u_memory.u_high, word 17, bit 40, sa0) and must fail, beside
the stuck read bit that it already forced at a macro pin; both fail with
STATUS 0x19. The unit benches and the activity probe keep the kit's models:
tests/unit/core writes into the kit's array by its internal name, and the
others plant no SRAM defect.

The syndrome fault trial (r21) runs every run of the bench, so its first CI
run on 5b256b2, still on the kit's models, failed: "the clean RTL fails" the
three bist_fault runs, since the kit's model takes no defect. It now builds
with the project's model. ``make syndrome-fault`` then passed: the clean RTL
passes all twelve runs, and the syndrome fault is caught by eleven, all but
workload, the three bist_fault runs among them (each on the conv frame after
the first BIST, status 0a for 13).

Sign-off's netlist simulations
------------------------------

The first release run (r25, 7b9038e) failed gatesim at both levels on the
three bist_fault runs alone, from every start, with the model's own error:
"+sram_fault=dut.u_core.g_row[1]... selects 0 SRAM instances, not one". The
command writes the netlists it simulates with ``u_`` in front of every instance
name, so the macros stood at lawsonite_ldpc_tb.dut.u_core.u_g_row[1]... in
ldpc_core's netlist and under dut.u_u_core at the top, and the plusarg's
name matched none of them. The model now ignores a ``u_`` prefix at the start of
any part of a name (1b3f100). The three runs then passed on the release
build's netlist of ldpc_core from seed 1 and from all ones, each with its
defect on the named macro, rebuilt from the command's own scripts
(build.log.cmd, compile.log.cmd and each run's .cmd). tb/run.sh (Verilator
and Icarus Verilog), make bist-netlist and both SRAM model targets gave the
same results as before on 1b3f100.
