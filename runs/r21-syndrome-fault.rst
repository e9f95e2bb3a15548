r21: the syndrome fault of RG-3 against the bench
=================================================

The syndrome (rtl/ldpc_syndrome.v) keeps the 180 checks in three rings of 60
GF(16) accumulators. In a variable-node phase each lane sends one decision a
symbol, block 2l first (symbols 0 to 59) and block 2l + 1 second (60 to 119).
The product of decision and coefficient is registered, and the ring turns and
adds it when product_valid_q is high, at place -S[r][c] of its row. After the
phase every check holds the sum of h x_v over its four edges, and the zero
test reads all 720 bits.

Review row RG-3 found that a syndrome which skips its second-half ring
updates still passes the workload run, because the low-SNR frames there run
to the iteration limit either way. Whether another run catches it had not
been checked. We checked it, and every other run does.

The fault
---------

We hold product_valid_q low while half_q is set, so the ring neither turns
nor adds for symbols 60 to 119 of every phase::

    product_valid_q <= update & !clear;            // clean
    product_valid_q <= update & !clear & !half_q;  // fault

Each check then holds only the sum over its edges in blocks 0, 2 and 4 (two
of its four), which is not zero on a codeword. A frame that converges is
therefore never seen to converge, and it runs to the limit. Nothing else reads
product_valid_q, so gating the ring's load with product_half_q instead gives
the same rings in every cycle.

To make sure this is the fault of RG-3, we ran the activity probe on the
faulty copy (tests/power/run_activity.sh). It fails with the count given in
the review row::

    ACTIVITY CYCLES 43750
    ACTIVITY TIMING 4740
    FAIL 4740 probe errors

The trial
---------

``make syndrome-fault`` runs tests/syndrome_fault/run_trial.py. It copies
rtl/ into two folders under ``$(BUILD)/checks/syndrome_fault``, plants the
fault in one of them and fails if its line is not found exactly once. Each
copy is built with ``verilator --binary --timing`` from the files of
design.json, together with the SRAM models of the kit and
tests/unit/common/clock_gate_cell.v for the clock gate cell. Each run of
design.json's plusargs then runs from the project root with
``+period_ns=6.666`` last, one at a time. A run passes when its last bench
line is BENCH PASS and no BENCH FAIL, ``%Error`` or failed assertion was
printed. The target passes only if the clean RTL passes every run and the
runs in SYNDROME_EXPECT (test=converge by default) fail on the fault.

Results
-------

Run on 0cb1296 with ``make syndrome-fault BUILD=/var/cache/lawsonite/rg3``:

================  =========  ========  =========  ========  ==========  ====================================
run               clean      seconds   fault      seconds   verdict     first difference
================  =========  ========  =========  ========  ==========  ====================================
workload          pass       2.2       pass       2.5       not caught
converge          pass       1.5       fail       0.8       caught      conv frame 0, status 0x13 -> 0x0A
backpressure      pass       0.4       fail       0.9       caught      clean frame 0, status 0x10 -> 0x0A
resets            pass       0.6       fail       1.0       caught      conv frame 0, status 0x13 -> 0x0A
power             pass       0.6       fail       0.5       caught      clean frame 0, status 0x10 -> 0x03
framing           pass       0.3       fail       0.3       caught      clean frame 0, status 0x10 -> 0x03
bist              pass       1.6       fail       1.0       caught      clean frame 0, status 0x10 -> 0x03
stall             pass       0.2       fail       0.5       caught      clean frame 0, status 0x10 -> 0x03
uncorrected       pass       2.6       fail       0.7       caught      conv frame 0, status 0x13 -> 0x0A
total             9 of 9     9.9                  8 of 9
================  =========  ========  =========  ========  ==========  ====================================

Every run except workload sends frames of the conv or clean case, which
converge before the limit, and the first such frame fails on out_status.
The data agree in every beat that the failing runs reported, since the
decoder stays at the codeword for the extra iterations. The register checks
see the fault as well, with STATUS[7] (converged) or UNCORRECTED wrong in the
bist, power, resets and stall runs. The workload run sends only low-SNR frames that
never converge, so its output and its cycle count are the same on both.

The bench is unchanged. A new run or check would only be needed if no run
caught the fault, and eight do, converge first among them. The nine runs
together take 9.9 s on the clean RTL, well inside the 40 s that sign-off
allows. Each build takes about 90 s, and the whole target about 3 min 20 s.

Negative control
----------------

With the workload run alone and no expected run, the target must fail::

    make syndrome-fault BUILD=/var/cache/lawsonite/rg3/negative SYNDROME_RUNS=test=workload SYNDROME_EXPECT=

    test=workload          pass            2.4   pass            2.2   not caught
    FAIL no run catches the syndrome fault
    make: *** [mk/syndrome.mk:13: syndrome-fault] Error 1

The first version of the script took Verilator's closing report as the last
line of a run and so failed all nine clean runs. The script now skips those
lines, which begin with "- ".

Not checked
-----------

* Sign-off's own bench step was not run on the faulty copy. The trial builds
  with the same tool and options as far as its help describes them, but with
  the project's model of the clock gate cell in place of sign-off's.
* Only this one fault was planted. Other syndrome faults that leave the
  converged frames' stop point alone (for example one that makes the zero
  test late by a cycle) were not tried.
