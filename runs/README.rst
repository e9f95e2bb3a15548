Runs
====

One row for each run that decided something. Slacks are in ns at the slow
corner for setup and the fast corner for hold. Area is cell area without
fillers; the 17 SRAMs add 1.567 mm2 at ldpc_core. Each row has a record
beside this file.

=====  ==========  ==============  =============  =======  =======  ======  ========  ===  ==================  =======================
run    commit      level           stage          WNS      TNS      hold    overflow  DRC  cells, area         record
=====  ==========  ==============  =============  =======  =======  ======  ========  ===  ==================  =======================
r01    98279c4     ldpc_core       synthesis      -0.49    -20.2    \-      \-        \-   98,700, 1.52 mm2    r01-first-synthesis
r01    98279c4     lawsonite_ldpc  synthesis      met      0        \-      \-        \-   1,247               r01-first-synthesis
r02    (work)      ldpc_core       placement      -1.17    \-       \-      \-        \-   \-                  r02-placement-without-regions
r03    98279c4     ldpc_core       placement      -0.570   -0.570   -0.264  5%        \-   110,428             r03-first-placement
r03    98279c4     lawsonite_ldpc  placement      0.000    0.000    +0.053  \-        \-   1,366               r03-first-placement
r04    2bb0b4b     ldpc_core       routing        +0.191   0.000    +0.012  0         0    113,717, 1.85 mm2   r04-routing-and-gds
r04    2bb0b4b     lawsonite_ldpc  routing        +0.669   0.000    +0.043  0         0    1,751, 0.029 mm2    r04-routing-and-gds
r05    4a70e6c     ldpc_core       routing        +0.267   0.000    met     0         0    112,228, 1.85 mm2   r05-first-full-pass
r05    4a70e6c     lawsonite_ldpc  routing        +0.606   0.000    met     0         0    1,764, 0.029 mm2    r05-first-full-pass
r06    9771b11     ldpc_core       routing        +0.405   0.000    met     0         0    112,484, 1.85 mm2   r06-tie-cells-and-port-buffers
r06    9771b11     lawsonite_ldpc  routing        +0.584   0.000    met     0         0    1,881, 0.029 mm2    r06-tie-cells-and-port-buffers
r07    bbc30c1     ldpc_core       sign-off       +0.488   0.000    +0.113  0         0    112,484, 1.85 mm2   r07-whole-signoff
r07    2e1445a     lawsonite_ldpc  sign-off       +0.576   0.000    +0.072  0         0    1,881, 0.029 mm2    r07-whole-signoff
r08    87f35c8     ldpc_core       sign-off       +0.489   0.000    +0.100  0         0    112,812, 1.85 mm2   r08-outline-and-closure
r08    fe9a5c8     lawsonite_ldpc  sign-off       +0.655   0.000    +0.080  0         0    1,913, 0.030 mm2    r08-outline-and-closure
r09    66451ef     ldpc_core       sign-off       +0.489   0.000    +0.100  0         0    112,812, 1.85 mm2   r09-release
r09    66451ef     lawsonite_ldpc  sign-off       +0.655   0.000    +0.080  0         0    1,913, 0.030 mm2    r09-release
r10    143e4b0     ldpc_core       sign-off       +0.489   0.000    +0.100  0         0    112,812, 1.85 mm2   r10-release-1.1
r10    143e4b0     lawsonite_ldpc  sign-off       +0.901   0.000    +0.142  0         0    1,824, 0.029 mm2    r10-release-1.1
r11    a186428     top, ECO        sign-off       +0.901   0.000    +0.127  0         0    1,931, 0.031 mm2    r11-uncorrected-eco
r12    555c819     ldpc_core       sign-off       +0.489   0.000    +0.100  0         0    112,812, 1.85 mm2   r12-release-1.1-1.2
r12    555c819     lawsonite_ldpc  sign-off       +0.901   0.000    +0.142  0         0    1,824, 0.029 mm2    r12-release-1.1-1.2
r12    555c819     top, ECO        sign-off       +0.901   0.000    +0.127  0         0    1,931, 0.031 mm2    r12-release-1.1-1.2
r13    934cb5a     ldpc_core       sign-off       +0.488   0.000    +0.100  0         0    112,812, 1.85 mm2   r13-checkpoint
r13    934cb5a     lawsonite_ldpc  sign-off       +0.935   0.000    +0.124  0         0    1,919, 0.031 mm2    r13-checkpoint
r14    934cb5a     ldpc_core       baseline       \-       \-       \-      \-        \-   268.9 mW            r14-baseline
r15    (trials)    ldpc_core       routing        met      0.000    met     0         0    113,145, 1.84 mm2   r15-clock-gating
r15    b405656     ldpc_core       sign-off       +0.251   0.000    +0.105  0         0    113,145, 1.84 mm2   r15-clock-gating
r15    b405656     lawsonite_ldpc  sign-off       +0.658   0.000    +0.115  0         0    2,014, 0.032 mm2    r15-clock-gating
r17    cee6900     ldpc_core       sign-off       +0.433   0.000    +0.105  0         0    113,145, 1.84 mm2   r17-release-layout
r17    388b288     lawsonite_ldpc  sign-off       +0.773   0.000    +0.110  0         0    2,001, 0.032 mm2    r17-release-layout
r18    2a32432     ldpc_core       release        +0.433   0.000    +0.105  0         0    113,145, 1.84 mm2   r18-release-1.3
r18    2a32432     lawsonite_ldpc  release        +0.773   0.000    +0.110  0         0    2,001, 0.032 mm2    r18-release-1.3
r19    fe7014b     lawsonite_ldpc  trim           +0.765   0.000    +0.098  0         0    2,004, 0.032 mm2    r19-pins-and-clock-balance
r20    6641483     both            proofs         \-       \-       \-      \-        \-   \-                  r20-mutant-proofs
r21    79f94b5     lawsonite_ldpc  bench trial    \-       \-       \-      \-        \-   \-                  r21-syndrome-fault
r22    e1f472c     ldpc_core       release        +0.433   0.000    +0.105  0         0    113,145, 1.84 mm2   r22-release-1.3.1
r22    e1f472c     lawsonite_ldpc  release        +0.765   0.000    +0.098  0         0    2,004, 0.032 mm2    r22-release-1.3.1
r23    9a592df     SRAM model      comparison     \-       \-       \-      \-        \-   \-                  r23-sram-model
r24    9a592df     both            mutant draws   \-       \-       \-      \-        \-   \-                  r24-bist-fault-runs
r25    1b3f100     ldpc_core       release        +0.433   0.000    +0.105  0         0    113,145, 1.84 mm2   r25-release-1.3.2
r25    1b3f100     lawsonite_ldpc  release        +0.765   0.000    +0.098  0         0    2,004, 0.032 mm2    r25-release-1.3.2
r26    5795cc2     ldpc_core       trial 6.0 ns   -0.070   -10.0    met     0         0    113,781, 1.85 mm2   r26-trial-6ns
r26    5795cc2     lawsonite_ldpc  trial 6.0 ns   +0.232   0.000    met     0         0    1,977, 0.032 mm2    r26-trial-6ns
r27    73650ca     ldpc_core       6.0 ns run 4   +0.204   0.000    +0.119  0         0    115,716, 1.87 mm2   r27-layout-6ns
r27    73650ca     lawsonite_ldpc  6.0 ns run 4   +0.190   0.000    +0.132  0         0    2,097, 0.034 mm2    r27-layout-6ns
r28    73650ca     ldpc_core       sign-off       +0.870   0.000    +0.119  0         0    115,716, 1.87 mm2   r28-signoff-both-grades
r28    73650ca     block, 6.0 ns   sign-off       +0.204   0.000    +0.119  0         0    115,716, 1.87 mm2   r28-signoff-both-grades
r28    73650ca     lawsonite_ldpc  sign-off       +0.856   0.000    +0.132  0         0    2,097, 0.034 mm2    r28-signoff-both-grades
r28    73650ca     top, 6.0 ns     sign-off       +0.190   0.000    +0.132  0         0    2,097, 0.034 mm2    r28-signoff-both-grades
r29    15020b6     all four runs   release        as r28   0.000    as r28  0         0    as r28              r29-release-1.4
r30    0f12c7a     ldpc_core       sign-off       +0.686   0.000    +0.088  0         0    116,354, 1.88 mm2   r30-spares-signoff
r30    0f12c7a     block, 6.0 ns   sign-off       +0.021   0.000    +0.088  0         0    116,354, 1.88 mm2   r30-spares-signoff
r30    0f12c7a     lawsonite_ldpc  sign-off       +0.867   0.000    +0.149  0         0    2,133, 0.035 mm2    r30-spares-signoff
r30    0f12c7a     top, 6.0 ns     sign-off       +0.201   0.000    +0.149  0         0    2,133, 0.035 mm2    r30-spares-signoff
r31    (main)      ldpc_core       metal ECO      +0.123   0.000    +0.079  0         0    116,354, 1.88 mm2   r31-metal-eco
r31    (main)      lawsonite_ldpc  metal ECO      +0.202   0.000    +0.021  0         0    2,133, 0.035 mm2    r31-metal-eco
r32    915ae2c     ldpc_core       6.0 ns ECO     +0.142   0.000    +0.077  0         0    116,164, 1.88 mm2   r32-release-1.6-layout
r32    915ae2c     lawsonite_ldpc  6.0 ns trim    +0.218   0.000    +0.082  0         0    2,237, 0.036 mm2    r32-release-1.6-layout
r33    5a92faf     ldpc_core       sign-off       +0.858   0.000    +0.108  0         0    116,164, 1.88 mm2   r33-release-1.6-signoff
r33    5a92faf     block, 6.0 ns   sign-off       +0.192   0.000    +0.108  0         0    116,164, 1.88 mm2   r33-release-1.6-signoff
r33    5a92faf     lawsonite_ldpc  sign-off       +0.738   0.000    +0.116  0         0    2,237, 0.036 mm2    r33-release-1.6-signoff
r33    5a92faf     top, 6.0 ns     sign-off       +0.222   0.000    +0.116  0         0    2,237, 0.036 mm2    r33-release-1.6-signoff
=====  ==========  ==============  =============  =======  =======  ======  ========  ===  ==================  =======================

Release 1.3: r13 is the checkpoint, release 1.2 folded into the sources with
ldpc_core unchanged, ``make signoff RECORD=1`` from a clean clone (both
SIGNOFF PASS). r14 is the power and SRAM-lead baseline on r13's sign-off
folder. r15 holds the clock-gating trials and the whole sign-off of their
layout. r17 is the whole sign-off of both levels with ``--record`` on the
release layout, and r18 ``make signoff RELEASE=1`` from a clean checkout:
ldpc_core SIGNOFF PASS, the top SIGNOFF FAIL on its mutant draw alone, every
own check PASS, then ``make views`` with 24 of 24 read-backs.

Release 1.3.1: r19 restores the top's pins from release 1.2's LEF and sets
the levels' clock balance on the routed top with the trim stage (slacks from
``signoff --only slack`` on its layout). r20 holds the formal proofs of three
mutant survivors and r21 the syndrome fault of RG-3 against the bench's
runs, neither a layout run. r22 is ``make signoff RELEASE=1`` from a clean
checkout: ldpc_core SIGNOFF PASS, the top SIGNOFF FAIL on its mutant draw
alone, every own check PASS, then ``make views`` with 24 of 24 read-backs.

Release 1.3.2: r23 compares the project's SRAM simulation model with the
kit's, and r24 holds the bench's BIST fault runs on it with both levels'
mutant draws before and after, neither a layout run. r25 is ``make signoff
RELEASE=1`` from a clean checkout: both levels SIGNOFF PASS on release
1.3.1's layouts, every own check PASS, then ``make views``; a first run on
7b9038e failed gatesim on the three fault runs (r24).

Release 1.6: r32 holds the five faults' tests before and after their mend
and the layout attempts; its rows are the flow's figures at 6.0 ns after the
ECO stage and the top's trim. r33 is the whole sign-off of that layout with
``--record`` at both grades on the main build, one row a level and grade;
its setup column is at each row's grade. Releases 1.5 and 1.5.1 (r30, r31)
were not released.

Release 1.4: r26 is the trial of the 6.0 ns grade's constraints on release
1.3.2's RTL and flow. Its rows are the flow's figures at 6.0 ns after the
ECO stage and the top's trim; sign-off's own reading of that layout at
6.0 ns is in the record (block setup -0.349 ns). r27 is the layout attempt at 6.0 ns in
four runs; its rows are sign-off's slacks at 6.0 ns of the fourth run
(``--only slack,electrical,clocks``). r28 is the whole sign-off of that
layout with ``--record`` at both grades, one row a level and grade; its
setup column is at each row's grade.

The rows from r07 on are sign-off's own slacks (setup at slow, hold at
fast, func mode) of whole runs. In r07 and r08 ldpc_core is SIGNOFF PASS and
the top SIGNOFF OPEN. r07 ran on the layout of r06, r08 on the 1.6:1 outline.

r10 is release 1.1: the same ldpc_core, the top's clock tree balanced
against the block's mean register. r11 is the ECO configuration of release
1.2, the top of r10 with 107 cells added. Both ran whole with ``--record``,
and runs/signoff.csv now holds their figures. r12 is releases 1.1 and 1.2,
``make signoff RELEASE=1`` from a clean checkout of 555c819 with an empty
build folder: all three SIGNOFF PASS under the release bars, every own check
PASS.

r09 is release 1.0, ``make signoff RELEASE=1`` from a clean checkout of
66451ef with an empty build folder. It rebuilt the r08 layout with every flow
figure equal and ran sign-off under the release bars, where ldpc_core is
SIGNOFF PASS and the top SIGNOFF FAIL on its two IR items alone.

The r03 overflow is the share of the die over capacity in a trial global
route. r02 ran on RTL that was not yet committed, with the units of
commit d3f6339.
