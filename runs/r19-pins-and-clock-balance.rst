r19: the top's pins restored and the levels' clock balance set on the routed top
================================================================================

Release 1.3's top placed its signal pins anew in its floorplan stage, so
218 of its 259 pins moved against releases 1.0 to 1.2, out_data[20] the most
at 283 um. Its clock balance against ldpc_core was set at clock-tree
synthesis from the placement estimate plus a constant (estimate_offset,
0.072 ns at slow and 0.026 ns at fast) that had been measured on one build.
This run puts the pins back, finds the cause of that constant, and sets the
balance on the routed top. Figures are from ``make all THREADS=8`` at fe7014b
and the checks named below, on the layout that the release run r22 rebuilt.

Pins
----

flow/lawsonite_ldpc/pins.csv was written by scripts/pin_table.py from release
1.2's top LEF (``make views`` of a clean clone of 555c819, the LEF with the
keep-out cut): 259 signal rows and 20 tap rows. ``python3
scripts/pin_spans.py flow/lawsonite_ldpc/pins.csv`` gives each group's side,
layers and span, and every row of release 1.2's integration notes (Pins,
r08) agrees with it to the 0.1 um that the notes give:

==============================  =========================  =====================================
group                           release 1.2 notes          table
==============================  =========================  =====================================
stream in, west, Metal3         y 216.7 to 274.7           y 216.7 to 274.7
stream out, east, Metal3        y 807.2 to 853.4           y 807.2 to 853.4
AXI read and driven, south      x 954.2 to 1358.4, irq     x 954.2 to 1358.4, irq 1239.4,
                                1239.4, resp 1505.3 to     resp 1505.3 to 1507.2
                                1507.2
22 unread AXI inputs            x 1.9 to 6.7, 2982.7 to    x 1.9 to 6.7, 2982.7 to 2986.6
                                2986.6
clocks, resets, power           1150.1, 1447.7, 1454.4,    the same seven
                                1469.8, 1470.7, 1474.6,
                                1495.7
test_mode, scan_en, scan_in,    as the notes list them     the same, each run of pins
scan_out
==============================  =========================  =====================================

flow/ldpc_core/pins.csv was written from release 1.3's ldpc_core abstract. It
does not equal release 1.2's pin for pin. Against the abstract of a clean
build of 555c819 (``make abstract``), 139 of ldpc_core's 165 signal pins
differ: 125 moved, by up to 281.4 um (out_data[20]), and 14 stand at the
same place on the other of Metal2 and Metal4. The supply pins are the same.
ldpc_core's pins are inside the top, so the chip does not see them, and
release 1.3.1 keeps release 1.3's.

Both floorplans now place every signal pin from their table with
place_pin, and stop on a port with no row, a row with no port, or a pin
that lands off its row. ``make check-pins`` (part of ``make check-layout``)
compares each level's final DEF and abstract LEF with its table, name,
layer, centre within 0.005 um and size, and ``make views`` does the same for
the views' LEFs. ``make check-pins-fault`` catches each planted fault::

    PASS fault moved.def caught: out_data[20]: ... moved by 0.420 um
    PASS fault layer.def caught: in_valid: west Metal4 at (0.360, 235.200) ..., table west Metal3 ...
    PASS fault missing.def caught: out_last: in the table, missing from the view
    PASS fault size.lef caught: in_data[31]: west Metal3 at (0.370, 216.720) 0.740 x 0.200, ...

ldpc_core's flow did not change, and its final DEF is the one of release
1.3's build (byte for byte at 5c26358, and r22 rebuilds it again).

Why the estimate needed an offset
---------------------------------

The block's views give the mean insertion delay of its registers with an
ideal edge at the clk pin. At the top, a buffer (sg13g2_buf_8) drives that
pin with a transition of 0.074 ns at slow, 0.049 ns at typical and 0.034 ns
at fast, which slows the block's first stage. The latest register's
clock-tree path in the block's Liberty view shows the same thing: 1.982 ns
with no transition and 2.038 ns at 0.097 ns. The flow ignored it and the
flat check did not, which is the offset that the constant stood for.

The block's views now also give the mean insertion delay against the
transition at the pin (``mean_by_transition`` in each .insertion file,
0.00 to 0.30 ns, with set_input_transition on clk). At slow it rises from
1.834 ns with an ideal edge to 1.877 ns at the top's 0.074 ns. The CTS
stage and the new trim stage both read the transition at u_core/clk and take
the insertion delay from that table. The CTS stage aims at zero with no
offset, and estimate_offset is gone.

The trim stage
--------------

flow/lawsonite_ldpc/trim.tcl runs after the top's ECO stage, on its routed
database. It loads the slow, typical and fast libraries with the block's
three views, extracts the parasitics, and takes the levels' offset at each
corner as the mean clk arrival at the top's 44 clk registers less the
arrival at u_core/clk and the block's insertion delay at that pin's
transition. It then times every size (sg13g2_buf_2 to _16) of each buffer
between the clock gate and u_core/clk, keeps the size with the least
worst-corner offset if it is 0.002 ns better and breaks no slew, load or
fanout limit, legalizes the changed cell with every other cell locked,
routes its nets again, checks router DRC and antennas, extracts again and
reports. Finishing, the views and the picture read its database.

At first the stage ran between routing and the ECO stage. In the second
trial below, run first in that order, the ECO stage then resized the
test_mode inverter and routed 12 nets again, and the extracted clock nets beside them changed enough to move
the top's register mean by 0.031 ns at slow after the trim had set the
balance. The stage therefore comes last, so that no routing follows it.

The release layout (the chain into ldpc_core is one sg13g2_buf_8 after the
clock gate):

.. code-block:: text

   stage   corner  top mean  core pin transition insertion  top-core
   before  slow     2.2838    0.3635     0.0737    1.8767   +0.0436
   before  typ      1.4315    0.2330     0.0491    1.2286   -0.0302
   before  fast     0.9636    0.1566     0.0337    0.8585   -0.0515
   chain          clkbuf_0__126_
   changes        none: no other size brings the worst corner 0.002 ns nearer
   port registers setup 2.218 ns slow, hold 0.067 ns fast before; setup 2.218, hold 0.067 after
                 (hold with the port registers' extra 0.1 ns of hold uncertainty)

The CTS stage had already put the levels at +0.047 ns at slow and -0.046 ns
at fast by its estimate, so the trim found no better size. The spread of
about 0.09 ns between slow and fast comes from the top's long buffer chain
to its registers, which one buffer into the block cannot take back.

======================================  ==========================  ==========================
                                        release 1.3 (r18)           this run
======================================  ==========================  ==========================
top pins moved against release 1.2      218 of 259                  0 of 259
balance, flat (``make clock-balance``)  +0.053 / -0.028 / -0.047    +0.048 / -0.026 / -0.048
trim stage's measure                    \-                          +0.044 / -0.030 / -0.052
CTS estimate, slow / fast               with the offset             +0.047 / -0.046, no offset
top setup, sign-off slack (slow)        +0.773 ns                   +0.765 ns
top hold, sign-off slack (fast)         +0.110 ns                   +0.098 ns
flat timing, setup / hold               +0.583 / +0.094 ns          +0.583 / +0.094 ns
top cells                               2,001                       2,004
======================================  ==========================  ==========================

The balance is in ns at slow, typical and fast, top minus block. The stage's
measure reads the top 0.004 ns earlier against the block than the flat check
at every corner. The sign-off slacks are from ``signoff run
signoff/lawsonite_ldpc.toml --only slack`` on this layout.

Trials
------

* Four threads. ``make eco-lawsonite_ldpc THREADS=4`` from an empty build
  folder at 84e48a3 (the trim then stood before the ECO stage) built both
  levels at four threads. Both routed DEFs are byte-identical to those of
  eight threads, and the trim read the same offsets. The release stays at
  eight threads.
* The chain sizing of the CTS stage switched off in a scratch copy, so that
  the trim has to set the balance alone. Before the trim the levels were
  +0.183/+0.053/+0.002 ns apart, worst 0.183 ns. The stage swapped
  clkbuf_0__126_ from sg13g2_buf_8 to sg13g2_buf_2, the transition at the pin
  rose to 0.236 ns at slow, and it read +0.038/-0.038/-0.055 ns. The flat
  check on that layout read +0.045/-0.033/-0.051 ns, within the bound. Port
  register setup fell from 2.285 to 2.136 ns, hold stayed at 0.066 ns.

Not done
--------

* The trim has one buffer to work with. It cannot narrow the spread between
  slow and fast, which the top's register chain sets.
* The insertion delay against transition comes from the block's own timing
  session with an ideal ramp at clk. With a driving buffer instead, the same
  session read the flat insertion 0.005 to 0.007 ns low, against 0.003 to
  0.004 ns high with the ramp, so the ramp was kept.
