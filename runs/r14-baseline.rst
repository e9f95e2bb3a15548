r14: baseline of release 1.3, before any power change
=======================================================

Commits 56c031f (scripts) on the sign-off folder of r13, the checkpoint: the
folded top with ldpc_core at its released RTL, built from 934cb5a. ldpc_core's
layout in r13 is release 1.2's cell for cell. Its power, 268.90 mW, is 0.03 mW
below r12's 268.94 mW, because the folded bench starts the workload 40 ns later
(58,454 ns against 58,414 ns) and so times a slightly different window.

What was run:

* ``make power-groups POWER_SIGNOFF=<r13>/signoff/ldpc_core`` sums sign-off's
  per-instance power table (power check, test=workload, func, typical corner).
  Its group sum, the table's total and report.json's power_mw agree within
  0.01 mW, and the timer's own sequential, clock, macro and combinational
  figures agree as well. ``make power-groups-fault`` fails on all six planted
  faults.
* ``make activity`` on the released RTL (7a73afd, with the folded register
  file outside ldpc_core) runs the workload test with a probe bound into
  ldpc_core and counts, inside the bench's workload window (43,750 clk
  cycles), the cycles in which each register group loads a value that a later
  stage or an output uses.
* The SRAM pin requirements come from the macros' Liberty at slow and fast.
  The leads, the shortest paths into the SRAMs with the hold cells' delay set
  to zero, and the setup that the leads leave come from sta on the released
  layout with sign-off's SPEFs, one corner a session.

Power by cell kind
------------------

====================  ======  ===========  ============  ========  =====
group                 cells   internal mW  switching mW  total mW  share
====================  ======  ===========  ============  ========  =====
flops, no enable      11,400        92.54         14.95    107.49  40.0%
flops, with enable     3,363        20.21          0.47     20.68   7.7%
clock-tree cells       2,252         6.09         23.36     29.45  11.0%
SRAMs                     17        64.58          0.20     64.78  24.1%
combinational         67,846        11.14         16.11     27.26  10.1%
buffers               11,061         1.77         10.74     12.52   4.7%
inverters             12,659         0.77          4.92      5.69   2.1%
delay cells              814         0.68          0.35      1.03   0.4%
tie cells              3,417         0.00          0.00      0.00   0.0%
all                                197.78         71.10    268.90
====================  ======  ===========  ============  ========  =====

Leakage is 0.026 mW in all. By unit: each check-node row 55.2 to 55.7 mW
(transform 8.9 to 9.3, running product 5.8 to 5.9, output product 4.0 to 4.2,
inverse 11.4 to 11.5, control 1.2, two partial-product SRAMs 5.9, three bank
SRAMs 15.3), the variable nodes 49.4 mW (three lanes 10.0 each, shuffle 9.9,
syndrome 5.4, decisions 1.8), the output buffer 8.4 mW, the input buffer 2.4 mW
with its SRAMs, the register tree's leaves 17.1 mW and its upper levels
11.5 mW.

Register groups at the workload
-------------------------------

The workload decodes 6 frames at the iteration limit in the window, 700
cycles an iteration: the check-node phase takes 61.0% of the cycles, the
variable-node phase 38.5%, idle 0.5%. The window of a group is the span in
which any of its stages holds a tagged edge, "used" the cycles whose load is
read later. The saving is the flops' internal power and that of the tree
leaves that drive them, times the share of cycles outside the window.

===========================================  =====  ===========  ======  ======  =========
group                                        flops  internal mW  window  used    saving mW
                                                    with leaves
===========================================  =====  ===========  ======  ======  =========
transform and running product (3 units)      3,360        31.83  60.6%   48.0%       12.5
output product and inverse (3 units)         3,768        34.53  34.8%   32.9%       22.5
variable-node lanes (3)                      2,931        27.00  38.5%   29.0%       16.6
shuffle                                        630         6.39  38.5%   36.1%        3.9
syndrome                                       781         5.56  38.5%   18.2%        3.4
output buffer: decision register               720               27.2%    0.01%
output buffer: serializer and status           725               0.22%    0.20%
output buffer, both                          1,452        10.01                      8.6
all six                                                                              67.6
===========================================  =====  ===========  ======  ======  =========

The CNU control, the bank and partial-product wrappers' read registers, the
input buffer, the sequencer and the BIST controller load every cycle but make
the enables, or feed SRAMs whose read data they sample, and stay ungated.
Together they hold 1,848 flops and 10.3 mW of internal power.

Cells that the flow adds
------------------------

======================  =====  ========  ========
kind                    cells  area um2  power mW
======================  =====  ========  ========
register tree leaves    1,861    20,347     17.08
register tree, upper      359     8,254     11.49
SRAM tree                  28       900      0.83
hold repair             1,169    13,673      0.94
fanout repair           1,574    11,601      2.42
slew repair             3,953    33,095      5.17
capacitance repair      1,744    12,928      1.04
rebuffering             1,744    11,781      2.21
tie cells               3,415    24,785      0.00
======================  =====  ========  ========

Of the hold cells, 989 feed SRAM functional inputs (627 on A_DIN, 333 on
B_DIN), 2 SRAM BIST inputs, 117 register inputs (75 of them scan inputs) and
46 logic inputs. 2,831 tie cells hold SRAM mask and delay pins, one a pin, and
577 tie the resets of flops without one, eight pins a cell.

SRAM pins and the clock lead
----------------------------

========  ==============  ==============  ==============  ==============
pins      setup slow      hold slow       setup fast      hold fast
========  ==============  ==============  ==============  ==============
ADDR      -0.71 to -0.24  0.34 to 0.82    -0.22 to -0.06  0.17 to 0.33
DIN, BM   -0.9 to -0.45   up to 0.99-1.03 -0.3 to -0.14   up to 0.38-0.40
WEN, MEN  +0.34 to +0.80  0.00 to 0.35    +0.15 to +0.32  0.05 to 0.17
REN       -0.05 to +0.47  0.05 to 0.38    +0.01 to +0.20  0.06 to 0.18
========  ==============  ==============  ==============  ==============

(ns, at the data slews of the layout, 0.08 to 0.45 ns at slow and 0.03 to
0.16 ns at fast; the BIST pins have the same tables as their functional
twins.) The registers' mean latency was 1.430 ns at slow, the SRAM clocks'
0.865 to 1.046 ns, so the leads were 0.56 ns (input buffer), 0.41 to
0.54 ns (partial-product memories) and 0.38 to 0.53 ns (banks), 0.17 to
0.30 ns at fast. With the hold cells' delay removed, the shortest data path,
counted from the launching register's Q (its clock-to-output, 0.36 ns at
slow, apart), is 0.14 ns into the bank DIN pins at slow, -0.04 ns into the
partial-product DIN pins and -0.01 ns into the input buffer's. The lead that each group needs for hold without
delay cells follows as hold requirement plus 0.05 ns less the shortest path:

==========================  ==========  ==========  ==========
SRAMs                       least slow  least fast  most slow
==========================  ==========  ==========  ==========
input buffer                0.85        0.45        3.00
partial-product memories    0.90        0.45        3.00
edge banks                  0.55        0.35        0.95
==========================  ==========  ==========  ==========

The most lead keeps 0.3 ns of the setup into each macro for clock gates in
the register tree and 0.05 ns of margin. What bound the lead in release 1.2
was the SRAM tree's own delay, mostly wire (about 0.3 ns a millimetre at
slow), against a register tree held under DR-8's 1.5 ns. Rebuilding the SRAM
tree alone (eight trials on the placed database) brought the delayed SRAM
inputs from 544 to 324 at the tree stage, not to 70: the north tier's SRAMs
reach about 0.5 ns at slow. The windows stand in flow/ldpc_core/sram_lead.tcl,
and make sram-timing fails release 1.2 on them (every SRAM short, 707 of
4,848 inputs on delay cells).

What the release takes from this
--------------------------------

* Clock gates on the six groups above, whose windows leave 67.6 mW of
  flop and leaf power idle by this estimate (the goal asks for 26.9 mW).
* The SRAM lead needs either a faster SRAM tree or a later register tree.
  The gates themselves make the register tree later.
* Scan-input hold cells (75) and tie cells are flow cells to watch when the
  gates change the tree.
