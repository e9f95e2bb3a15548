r10: release 1.1, the IR split and the clock balance between the levels
=======================================================================

Release 1.1 keeps the RTL and ldpc_core's layout of release 1.0 and changes
the top's clock tree, the IR split of the locked limits and the summary of
``make signoff``. Whole sign-off of both levels in every mode ran with
``--record`` from a clean clone of 143e4b0 (``signoff run ... -j 10
--record``, ldpc_core first, then the top on the block's folder). Later
commits change no input of either level's layout; the release run (r12)
rebuilt both from an empty build folder and its record check compared them
with these figures.

IR split
--------

The locked limits now give ldpc_core 0.4% and the top 1.2% of the 1.6% at
peak. ldpc_core's own drop is 0.10% on both rails, and the top's grid
analysis still draws the block's whole current at one node, where it reads
0.833% on VDD_DEC and 0.811% on VSS. Both now pass, so the two tool rows
left signoff/pending (sign-off noted "nothing fails under the pending row").
The IR maps judge the new shares at 1.25 times peak (0.5% block, 1.5% top);
doc/specification.rst derives the split.

::

    ldpc_core       ir drop/VDD_DEC  0.1 % (at most 0.4), 1.2 mV
    ldpc_core       ir drop/VSS      0.10158 % (at most 0.4), 1.22 mV
    lawsonite_ldpc  ir drop/VDD      0.060917 % (at most 1.2), 0.731 mV at clkbuf_0_clk
    lawsonite_ldpc  ir drop/VDD_DEC  0.83283 % (at most 1.2), 9.99 mV at u_core (1493.34, 948.366)
    lawsonite_ldpc  ir drop/VSS      0.81108 % (at most 1.2), 9.73 mV at u_core (1482.62, 962.38)

The least hold margin
---------------------

Release 1.0's least margin was flat hold +0.006 ns (func, fast), scan_in[16]
into u_power_seq.wait_count_q[7]/SCD. Linked flat, the SDC's helper takes the
clk reference from the register nearest the mean of all clk registers, which
is one of ldpc_core's, while the top's own timing takes one of the top's 44.
The top's registers ran behind the block's, so a port path referenced to the
block's register lost the difference.

The cause was the clock tree stage. The tree builder balanced the top's clk
registers against the insertion delay of ldpc_core's timing view, which is
the max clock-tree path, the latest of the block's registers. So the top's
registers met the block's latest register, not its mean. That was never
meant: the stage's comment said they should meet the block's registers.

* ldpc_core's views now also write the mean insertion delay of its
  registers (build/ldpc_core/abstract/ldpc_core_CORNER.insertion).
* The top's clock tree stage measures the top's clk registers against the
  block's pin arrival plus that mean, at slow and at fast, and shortens the
  single-load buffer chain ahead of the top's registers one buffer at a time
  while that brings both corners closer: two buffers went, from +0.344 ns at
  slow and +0.079 ns at fast to +0.097 and -0.025 ns (the stage's own
  estimate, before extraction). aclk's root delay then takes 13 buffers,
  where it took 16.
* The top's registers behind its data inputs, 45 of them, are repaired with
  0.1 ns more hold uncertainty than the constraints give, in the clock tree,
  routing and ECO stages (flow/common/port_margin.tcl). The clock tree stage
  added 11 hold buffers.

A buffer chain slows more from fast to slow than the block's tree, which is
partly wire, so no number of buffers balances every corner exactly. The
flat measure (``make clock-balance``, mean of early and late arrival, both
netlists and both levels' parasitics, one corner a session):

=================================  =======  =======  =======
top clk against ldpc_core, ns      slow     typ      fast
=================================  =======  =======  =======
release 1.0 (r09 netlists)         +0.275   +0.123   +0.055
release 1.1 (r10)                  +0.037   -0.024   -0.045
=================================  =======  =======  =======

The check fails beyond 0.06 ns on clk; it fails on the release 1.0 netlists
and on a planted fault (the top's clk buffers slowed by half,
``make clock-balance-fault``). aclk is shown, not judged: its ports are
timed against the top's own aclk registers at every level. On r10 it reads
+0.045, -0.013 and -0.021 ns against the block.

Five worst flat paths
---------------------

Flat timing in func mode, before (release 1.0, r09 netlists and sign-off)
and after (r10), with the slack that the endpoint's own level reports in its
sign-off run beside each (``scripts/flat_paths.py``). The r09 flat report
printed two digits.

Hold at fast, the five worst over both levels:

=====  ================================================  ================================================  ======  ========
run    startpoint                                        endpoint                                          flat    sign-off
=====  ================================================  ================================================  ======  ========
r09    scan_in[16]                                       u_power_seq.wait_count_q[7]                       +0.010  +0.084 top
r09    s_axi_rready                                      u_regfile.r_valid_q                               +0.050  +0.081 top
r09    s_axi_araddr[8]                                   u_regfile.ar_addr_q[6]                            +0.060  +0.082 top
r09    s_axi_wdata[10]                                   u_regfile.w_data_q[10]                            +0.060  +0.080 top
r09    s_axi_araddr[7]                                   u_regfile.ar_addr_q[5]                            +0.060  +0.083 top
r10    u_core/...u_inverse.u_log.level_2[69]             u_core/...u_inverse.u_log.level_3[73]             +0.074  +0.100 ldpc_core
r10    u_core/...u_memory.u_low.read_q[7]                u_core/...u_running.result_q[114]                 +0.081  +0.116 ldpc_core
r10    u_core/...u_inverse.u_log.level_2[68]             u_core/...u_inverse.u_log.level_3[68]             +0.082  +0.107 ldpc_core
r10    u_core/...u_inverse.u_log.level_2[70]             u_core/...u_inverse.u_log.level_3[74]             +0.085  +0.113 ldpc_core
r10    u_core/...u_inverse.u_hadamard.result[8][1]       u_core/...u_inverse.u_log.level_2[86]             +0.086  +0.104 ldpc_core
=====  ================================================  ================================================  ======  ========

The five worst that end in the top, r10: u_power_seq.on_q into
u_regfile.on_q +0.135 (sign-off +0.143), u_timeout_pulse into
u_regfile.timeout_q +0.140 (+0.148), u_power_seq.open_q into u_regfile.open_q
+0.148 (+0.156), r_data_q[7] into r_data_q[5] +0.161 (+0.171) and
u_supply_lost_pulse into u_regfile.lost_q +0.161 (+0.168). No port path is
among them. The worst through ldpc_core's ports are stream_in +0.228,
stream_out +0.260, control +0.508, status +0.276 and scan +0.168 ns (r09:
+0.226, +0.383, +0.625, +0.214, +0.167).

Setup at slow, the five worst over both levels are inside ldpc_core before
and after (in the check-node units of rows 1 and 2, and an SRAM read):
+0.56 to +0.58 ns in r09 and +0.559 to +0.586 ns in r10, with +0.488 to
+0.904 ns in ldpc_core's own sign-off. The top's worst in the report, r09:
release_q[1] to out_data[13] +0.57 (sign-off +0.842); r10: rst_n into
u_reset_clk.release_q[1] +1.729 (+1.669), a bounded asynchronous input.

Flat timing over every mode, r10:

::

    flat func        slow setup worst    0.559 ns  failing      0
    flat func        fast hold  worst    0.074 ns  failing      0
    flat decoder_off slow setup worst    1.729 ns  failing      0
    flat decoder_off fast hold  worst    0.135 ns  failing      0
    flat scan_shift  slow setup worst    2.315 ns  failing      0
    flat scan_shift  fast hold  worst    0.074 ns  failing      0

Whole sign-off
--------------

::

    SIGNOFF PASS ldpc_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS lawsonite_ldpc: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  ==========================  ==========================
figure                          ldpc_core                   lawsonite_ldpc
==============================  ==========================  ==========================
setup, func slow                +0.4885 ns                  +0.9006 ns (out_ready)
worst of all slack checks       +0.146 ns recovery          +0.9006 ns setup
hold, func fast                 +0.0998 ns                  +0.1418 ns
power, workload, typ            268.9 mW                    270.4 mW
IR at peak                      0.10%, 0.10% of 0.4%        0.06%, 0.83%, 0.81% of 1.2%
coverage, lines and branches    98.3%, 97.2%                98.5%, 96.6%
mutants, all and control        93.3%, 80%                  86.7%, 90%
DRC                             clean, 3,149 s              clean
==============================  ==========================  ==========================

The top's setup improved from +0.655 to +0.901 ns and its hold from +0.080 to
+0.142 ns against r08. The block's DRC took 52 minutes here, with the other
runs of the session beside it. runs/signoff.csv holds both levels' r10
figures. The mutant survivors are the twelve of r08, six at each level, with
the same numbers (the draw is the same): eight need a faulty memory cell,
which the unit bench's bist_fault plants and catches, and four are
equivalent (runs/r08-outline-and-closure.rst lists each).

Picture: runs/lawsonite_ldpc.png, the top of release 1.1.

Not run or open
---------------

* DR-13 (sram_clock_lead) stays on signoff/pending.
* No sign-off tool row is left.
