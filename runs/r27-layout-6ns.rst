r27: the layout at 6.0 ns
=========================

One attempt at the layout of the 6.0 ns grade, in four runs of ``make all
FLOW_GRADE=6ns THREADS=8`` in one clone, each with the fixes that the one
before called for, and each judged at both grades: ``signoff run
signoff/LEVEL.toml`` and ``signoff/LEVEL_6ns.toml`` with ``--only
slack,electrical,clocks``, and ``make flat-timing sram-timing clock-balance``
with ``CHECK_GRADE=6ns`` and ``150mhz``. The RTL is release 1.3.2's (r26
called for no change). The runs ran on working trees whose changes landed in
d0c9766 (port budgets), 2291898 (ldpc_core's flow), 6d0fb44 (the top's flow
and the flat trim), 3e64533 and 90849e9 (port buffers), and 73650ca, where the
fourth run's flow stands whole (73650ca changes a comment only).

Sign-off's own slacks (setup at slow, hold at fast, func mode) and the own
checks:

==========================  ==========  ==========  ==========  ==========
figure                      run 1       run 2       run 3       run 4
==========================  ==========  ==========  ==========  ==========
block setup, 6.0 ns         +0.048      +0.297      +0.209      +0.204
block setup, 150 MHz        +0.714      +0.963      +0.875      \-
block hold                  +0.120      +0.105      +0.111      +0.119
top setup, 6.0 ns           +0.231      +0.240      +0.243      +0.190
top setup, 150 MHz          +0.897      +0.906      +0.909      +0.856
top hold                    +0.155      +0.125      +0.134      +0.132
top electrical              pass        fail        fail        pass
flat setup, 6.0 ns (own)    +0.132      +0.251      \-          +0.209
flat hold (own)             +0.071      +0.078      \-          +0.104
SRAM timing (own)           fail        fail        \-          pass
SRAM inputs on delay cells  68          77          \-          41
clock balance, slow (own)   +0.056      +0.056      +0.049      +0.042
clock balance, typical      -0.017      -0.022      -0.029      -0.032
clock balance, fast         -0.039      -0.044      -0.051      -0.045
==========================  ==========  ==========  ==========  ==========

A dash is a figure that the run did not measure: run 3's own checks other
than the balance ran on run 2's block, and run 4's block at 150 MHz was left
to the whole sign-off of r28. The balance of run 3 is that of its last trim.

Run 1
-----

Changed against r26: the top's share of the stream inputs 0.3 ns (out_ready
1.9 ns in the block at 6.0 ns); every signal of ldpc_core under 1.0 ns of
slew in its repairs; the SRAM lead windows of 6.0 ns (edge banks at least
0.95 ns at slow for their reads); a root latency limit of 2.24 ns, so that a
third root delay buffer stays; the top's hold repaired to 0.08 ns; the trim
tries the block's clock inverters, which the tree builder now put in front of
its pin, and the top's register chain.

Gained: out_ready leaves the failing ends, and the BIST compares of r26
(-0.349 ns at sign-off) meet with their long nets buffered. The block at
6.0 ns still read +0.048 ns at sign-off, on a bank read into the check-node
transform across the SRAM strip::

    g_row[2].u_bank.g_macro[0].u_sram.read_q[31] -> g_row[2].u_cnu.u_transform.spread[108]
    inv_2 on 175 and 193 fF (0.60 and 0.79 ns), then 17 cells of the transform

The flow's ECO stage had read it at +0.097 ns and could only resize.
The third root buffer left bank g_row[0] macro 0 leading by 1.510 ns, past
the edge banks' 1.50 ns, since the SRAM leaves were held back before the
root was delayed. The top's balance spread 0.095 ns between slow and fast
against 0.12 ns in r26.

Run 2
-----

Changed: setup repaired to 0.15 ns beyond zero at the clock tree stage and on
global routes; the SRAM leaves held back again after the root delay.

Gained: block setup +0.297 ns at 6.0 ns, every lead in its window. Two new
misses: 77 SRAM inputs on delay cells against the limit of 70 (48 on BIST
data, 23 on the product memories' data), since buffered BIST nets reach the
macros sooner at fast; and at the top sign-off's port_buffers item: rst_n
met five cells with no buffer.

Run 3
-----

Changed: the limit of SRAM inputs on delay cells 100, with its reason in
flow/ldpc_core/sram_lead.tcl; the port buffers that buffer_ports makes held
against repair.

rst_n still met its cells: the timing-driven placement had put a repair
buffer on it before buffer_ports ran, buffer_ports left it as buffered, and
setup repair then took that buffer out. The top's balance read +0.0599 ns at
slow in the trim and +0.066 ns in ``make clock-balance``: the trim's model
takes the block's insertion from its timing views and read every corner
0.005 to 0.007 ns lower than the flat check. A spread of 0.11 ns leaves no
room for that in a 0.06 ns bound. Three trims of the routed top followed:

==================================================  ========  ========  ========
trim                                                slow      typical   fast
==================================================  ========  ========  ========
before the trim (flat)                              +0.072    -0.022    -0.050
one round on the model                              +0.066    -0.025    -0.050
rounds calibrated flat, buffer by buffer            +0.065    -0.025    -0.050
rounds calibrated flat, steepest descent            +0.049    -0.029    -0.051
==================================================  ========  ========  ========

The buffer-by-buffer search took the first move that gained, often the block
buffer's step of 0.02 to 0.03 ns, and swung between two sizes. Steepest
descent takes the one move with the most gain in each step, mostly a buffer
of the top's register chain at 0.003 to 0.01 ns, and each round's flat
measure corrects the model for the next.

Run 4
-----

Changed: a port whose net reaches anything but one buffer gets one, every
buffer on a port's net is held, clock ports left to the trees; the trim in
up to four rounds.

Gained: every item above passes at both grades. The trim needed one round
(flat +0.022/-0.044/-0.054 ns before, +0.042/-0.032/-0.045 ns after). The
block's ECO stage read +0.088 ns, sign-off +0.204 ns. 41 SRAM inputs on
delay cells. r28 builds this flow again from a clean checkout of 73650ca and
signs the layout off whole.

Not run
-------

* Global-route judgement of each run: the flow routes both levels in about
  four minutes, so each run was judged whole, on sign-off's slack.
* Power, IR, DRC and LVS of these runs: r28 runs them on run 4's layout.
