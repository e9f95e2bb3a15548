r17: whole sign-off of release 1.3's layout with --record
===========================================================

ldpc_core ran in ``make signoff RECORD=1`` from a clean clone of cee6900 with
an empty build folder, after ``make all THREADS=8``. Its layout is r15's with
the ECO stage's setup margin: four cells resized on the out_ready path.

The top ran after its chain sizing was recalibrated (388b288): a clean clone
of that commit with r17's ldpc_core build and sign-off folder copied in,
``make all THREADS=8`` (the top alone rebuilt) and ``signoff run
signoff/lawsonite_ldpc.toml --record``. In the first clone the top had come
out at -0.060 ns against the block at fast in the levels' balance, so its
run there was stopped. runs/signoff.csv holds both levels' figures of this
run.

=====================  ==============================  ==============================
                       ldpc_core                       lawsonite_ldpc
=====================  ==============================  ==============================
verdict                SIGNOFF PASS, 29 passed         SIGNOFF OPEN, 29 passed, open:
                                                       mutants (signoff/pending)
power (workload, typ)  182.9 mW                        184.5 mW
setup (slow)           +0.433 ns                       +0.773 ns
recovery (slow)        +0.304 ns                       +2.064 ns
hold (fast)            +0.105 ns                       +0.110 ns
IR drop at peak        VDD_DEC 0.10%, VSS 0.10%        VDD 0.07%, VDD_DEC 0.57%,
                                                       VSS 0.55%
goals                  power 182.9 of 242.0 mW, area   all four pass
                       1,841,886 of 1,850,710 um2
mutants                28 of 30, 16 of 20 control      25 of 30 (26 needed), 18 of 20
coverage               98.3% lines, 97.2% branches     98.5% lines, 96.6% branches
=====================  ==============================  ==============================

Power by the groups of r14 (``make power-groups``):

====================  ==========  ==========
group                 r13 (1.2)   r17 (1.3)
====================  ==========  ==========
flops, no enable      107.5 mW    60.3 mW
flops, with enable    20.7 mW     8.4 mW
clock tree and gates  29.4 mW     16.2 mW
SRAMs                 64.8 mW     64.3 mW
combinational         27.3 mW     19.1 mW
buffers               12.5 mW     9.0 mW
inverters             5.7 mW      5.6 mW
delay cells           1.03 mW     0.01 mW
all                   268.9 mW    182.9 mW
====================  ==========  ==========

At 1.2 V the block's peak current on VDD_DEC falls from 224.1 mA to
152.4 mA. The hold cells fell from 1,169 to 212, the delay cells from
814 to 91, while the clock tree grew from 2,252 to 3,599 cells and the
cells the flow adds from 16,113 to 16,784.
