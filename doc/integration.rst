==================================
Lawsonite-LDPC integration notes
==================================

Lawsonite-LDPC is handed over as one hard block, lawsonite_ldpc, of
2989.44 x 1867.32 um (run r08, the same in r17). The decoder, ldpc_core, is a
hardened partition of 2908.80 x 1806.42 um placed at (40.32, 60.90). It holds
every decoder unit and all 17 SRAMs on the switched supply VDD_DEC. The
always-on logic on VDD (register file, power sequencer, clock gate,
synchronizers, clamps and port buffers) stands in a 60.90 um strip along the
south edge and in 40.32 um columns along the west and east edges. The chip
switches VDD_DEC, runs the power controller and places its process and
temperature monitor in the block's northeast corner.

These notes give what the chip must provide and keep to. The ports,
registers and behaviour are specified in doc/interface.rst and the design in
doc/specification.rst. Coordinates are in um from the southwest corner of
lawsonite_ldpc, and every figure names the run that made it.


Supplies and taps
=================

Both supplies are 1.2 V and share one ground. Each supply enters only at its
taps, which are pins on TopMetal2 under the chip's bumps. The top's abstract
obstructs TopMetal2 everywhere else, so the chip cannot join the grid
anywhere but at the taps. The power switch between the chip supply and
VDD_DEC is the chip's.

.. list-table:: Taps (r08, the same in r17), centres of the pin shapes
   :header-rows: 1
   :widths: 10 36 6 30 18

   * - supply
     - use
     - taps
     - x
     - y
   * - VDD
     - always-on logic, clamps and port buffers
     - 4
     - 373.68, 1121.04, 1868.40, 2615.76 (1/8, 3/8, 5/8, 7/8 of the width)
     - 17.78
   * - VDD_DEC
     - ldpc_core and its 17 SRAMs, switched by the chip
     - 6
     - 498.24, 1494.72, 2491.20 (1/6, 1/2, 5/6 of the width)
     - 465.61, 1399.21
   * - VSS
     - common ground
     - 10
     - beside each of the ten taps above
     - 37.78, 488.95, 1422.55

* The VDD taps and their VSS taps are 20 x 12 um on the south pair of
  TopMetal2 straps, each VSS tap 20 um north of its VDD tap.
* The VDD_DEC taps are 20 x 10 um on the straps nearest 1/4 and 3/4 of the
  die height, and each VSS tap stands on the next strap north, 23.34 um away.
* Over ldpc_core, 38 VDD_DEC and 39 VSS straps on TopMetal2 (10 um wide,
  46.68 um pitch for each net) run east-west and join the block's own supply
  pins, 60 VDD_DEC and 59 VSS straps on TopMetal1.
* VDD runs up both columns on TopMetal1 from the south strip to feed the edge
  clamps.

IR drop
-------

The limit is 2% a rail at 1.25 times peak power, measured from the taps,
which is 1.6% at peak because static drop scales with current. The drops of
the two levels on VDD_DEC add, so the limit is split between them. Peak
power is the specification's IR workload (low-SNR frames at the iteration
limit with the input stream full and register traffic running). The chip's
own drop up to the taps is outside these figures.

.. list-table:: IR shares and measured drop, release 1.3
   :header-rows: 1
   :widths: 30 8 10 10 21 21

   * - rail
     - share at peak
     - at 1.2 V
     - at 1.25 x peak
     - sign-off, at peak (r17)
     - IR maps, at 1.25 x peak (r18)
   * - ldpc_core VDD_DEC and VSS, block pins to cells
     - 0.4%
     - 4.8 mV
     - 0.5%
     - VDD_DEC 0.10%, VSS 0.10%
     - VDD_DEC 0.13%, VSS not solved
   * - top VDD_DEC, taps to block pins
     - 1.2%
     - 14.4 mV
     - 1.5%
     - 0.57%, block on one node
     - 0.33%, block-feed mesh
   * - top VSS
     - 1.2%
     - 14.4 mV
     - 1.5%
     - 0.55%, block on one node
     - 0.33%, block-feed mesh
   * - top VDD, always-on
     - 1.2%
     - 14.4 mV
     - 1.5%
     - 0.07%
     - 0.18%
   * - VDD_DEC over both levels
     - 1.6%
     - 19.2 mV
     - 2.0%
     - 0.66%, the sum
     - 0.46%

The sign-off column is the grid analysis of ``signoff run``. The IR maps
(``make ir-maps``) feed the top's VDD_DEC and VSS straps with ldpc_core's own
pin currents, because the sign-off analysis of the top puts the block's whole
current on one node (see `IR drop`_ in the specification). Peak power at typ
on the workload is 182.9 mW for ldpc_core on VDD_DEC and 1.6 mW for the
always-on logic on VDD (r17, the top's run counts 184.5 mW in all). The clock
gates of release 1.3 took ldpc_core down from 268.9 mW in release 1.2 (r12),
so the top's drops on VDD_DEC and VSS fell by about a third from 0.83% and
0.81% (r12). ldpc_core's own drop is 0.10% as before.


Power controller
================

The chip's power controller drives pwr_req and pwr_good and reads pwr_ack.
All three are asynchronous levels. The block passes pwr_req and pwr_good
through two-flop synchronizers on clk, which reset to pwr_req = 1 and
pwr_good = 0, and drives pwr_ack from a flop, so pwr_ack does not glitch. The
controller must:

* Synchronize pwr_ack with two flops in its own clock domain.
* Hold each level for at least three clk cycles.
* Use a four-phase handshake. After raising pwr_req it waits for pwr_ack high
  before opening the switch, and after lowering pwr_req it waits for pwr_ack
  low before raising pwr_req again.
* Hold pwr_good low from opening the switch until VDD_DEC is back within its
  limits after closing it.
* Lower pwr_req only after pwr_good has fallen, so that the block never sees
  pwr_req low together with a stale pwr_good.
* Keep the switch open and pwr_good low at chip power-on until rst_n has been
  asserted for three clk cycles with clk running.
* Take pwr_ack only as the answer to its own pwr_req. pwr_ack also rises while
  rst_n resets the block.

To turn the decoder off the controller raises pwr_req and waits for pwr_ack.
The block closes its input port after the frame in progress, finishes and
sends the frame in decoding, waits for its stream partners for at most
PD_TIMEOUT clk cycles in all, and then isolates and resets the decoder and
raises pwr_ack. This takes at most PD_TIMEOUT + 8,000 clk cycles (about 81 us
at the reset value of 4,096). The controller then lowers pwr_good and opens
the switch. The frames that are dropped and counted are listed under Power
control in doc/interface.rst.

To turn it on again the controller closes the switch, raises pwr_good once
VDD_DEC is good, and lowers pwr_req. pwr_ack falls within 28 clk cycles of the
later of the two changes, and in_ready can rise from the next cycle.

pwr_good falling while the decoder is on is taken as a supply fault. The block
isolates at once without waiting and loses the frames it holds, so the
controller should cut the supply only after pwr_ack.

The sequencer moves one step a clk cycle (rtl/ldpc_power_seq.v). Edges are
counted from the change at the pins, and the synchronizers take two or three
of them.

.. list-table:: Power sequence, clk edges
   :header-rows: 1
   :widths: 16 24 60

   * - sequence
     - clk edge
     - block
   * - power-up
     - 3 or 4
     - decoder clock on, domain reset held for 16 cycles
   * -
     - 19 or 20
     - domain reset released
   * -
     - 20 or 21
     - isolation released
   * -
     - 21 or 22
     - pwr_ack lowered, cfg_port_enable raised
   * -
     - 22 or 23
     - in_ready can rise
   * - power-down
     - 3 or 4
     - drain starts (cfg_drain high)
   * -
     - end of drain
     - the edge that ends the drain, at least 8 cycles after it started and
       once nothing is held, stops the decoder clock, asserts isolation and
       lowers cfg_port_enable
   * -
     - next
     - domain reset asserted
   * -
     - next
     - pwr_ack raised
   * - supply loss
     - 3 or 4
     - decoder clock stopped, isolation asserted, then the last two steps of
       power-down (pwr_ack high on edge 5 or 6)

A pwr_good fall during power-up stops it. The decoder then stays off with
pwr_ack high and nothing is reported.


Isolation and reset
===================

Every one of the 86 outputs of ldpc_core passes a clamp in the top, an AND
gate on VDD that holds it low while the power sequencer's isolate is high.
Isolation is asserted from the first step of power-down to the third step of
power-up, and whenever the sequencer is in reset. The top's stream outputs
(in_ready and out_*) therefore read 0 while the decoder is off, and so do
STATUS[1] and STATUS[2]. The decoder's inputs need no clamps. Nothing is
retained, because the sequencer resets the domain on every power-up, and no
level shifter is needed since both supplies are 1.2 V.

In test_mode the clamps are held open, because they take the sequencer's
isolate gated by test_mode. The UPF names the sequencer's isolate alone as the
isolation signal. A power-aware simulation of scan with this UPF would clamp
the decoder's outputs whenever the sequencer's isolate is high, which the
netlist does not do, so such a simulation should force the isolation off.

Resets follow these rules (the behaviour is in doc/interface.rst, Resets):

* rst_n resets the clk domain and, through the power sequencer, the decoder.
  aresetn resets the aclk domain. Each passes a two-flop synchronizer in its
  own domain, with asynchronous assertion and synchronous release.
* Each reset must stay asserted for at least three cycles of its own clock
  with that clock running. By the third clk edge of rst_n the decoder is
  isolated, its clock is stopped, its domain reset is asserted and pwr_ack is
  high.
* Both clocks must run whenever rst_n or aresetn is asserted. Isolation, the
  decoder's domain reset, pwr_ack and the flops that feed the other clock
  domain take their reset on a clock edge.
* clk must also run while the decoder is off, because the power sequencer
  runs on it.
* rst_n and aresetn can be asserted independently. aresetn must also reset
  the AXI master that drives the block, because a transaction in flight is
  abandoned.


Clocks
======

The block comes in two grades, one layout signed off at both (release 1.4).
The periods hold at slow, 1.08 V, 125 C.

=====  ==========================  ==========================  =================================
clock  150 MHz grade               6.0 ns grade                source
=====  ==========================  ==========================  =================================
clk    6.666 ns, 40 ns in shift    6.0 ns, 40 ns in shift      chip clock generator
aclk   13.332 ns, 40 ns in shift   12.0 ns, 40 ns in shift     same generator, synchronous to clk
=====  ==========================  ==========================  =================================

A chip that runs the block at 150 MHz times it with the 150 MHz grade's
constraints, one file a mode: lawsonite_ldpc.func.sdc, .decoder_off.sdc and
.scan_shift.sdc in the views (constraints/lawsonite_ldpc.MODE.sdc in the
repository). A chip that runs it at 166.7 MHz takes the 6.0 ns grade's:
lawsonite_ldpc_6ns.func.sdc, .decoder_off.sdc and .scan_shift.sdc. The two
differ in the clk and aclk periods of func and decoder_off alone, which
constraints/grade_150mhz.sdc and grade_6ns.sdc set; port budgets, derates,
uncertainty and the scan shift clock are the same. The iteration takes the
same cycles at both grades, so a frame decodes up to 11% sooner at 6.0 ns
(see Throughput below).

aclk's rising edges fall on every other rising edge of clk. The block times
every clk to aclk transfer as a synchronous path of one clk period, with both
clocks edge-aligned at its pins, so the chip must deliver them aligned there.
Any skew left between the two pins must be added to the block's cross-domain
paths in the chip's timing. In scan shift both clocks run at 25 MHz with
aligned rising edges.

Inside the block the decoder clock gate feeds ldpc_core's tree, in which 13
clock gates stop the clock of register groups while they idle (specification,
Clock gating). The tree's insertion delay L, the mean latency of ldpc_core's
registers, is held to 1.9 ns at slow, where releases 1.0 to 1.2 held it to
1.5 ns. In release 1.3 it is 1.834 ns at slow and 0.845 ns at fast (r17), and in release 1.4 1.908 ns at slow (0.008 ns over the limit) and 0.875 ns at fast (r28). Each
gated register sees its gate and one more level of the tree, the tree builder
pads the ungated registers to match, and the tree is delayed at its root
until every SRAM clock pin leads its registers by the amount that the
specification derives (Clock latency). The top's own clk registers are
balanced against the mean of ldpc_core's registers, and the root of aclk is
delayed until its registers meet the mean of the top's clk registers, so the
registers of both levels and both clocks see one clock.

In release 1.0 the tree builder balanced the top's clk registers against the
latest of ldpc_core's registers, the max clock-tree path that the block's
views publish, not their mean. That was not intended. The top's registers ran
behind the block's by 0.275 ns at slow and 0.055 ns at fast, and flat hold
from scan_in[16] into the power sequencer had 0.006 ns left. ldpc_core's
views now also write its mean insertion delay, and the top's clock tree stage
shortens the single-load chain ahead of its registers while that brings both
corners nearer. The chain's buffers slow more from fast to slow than the
block's tree, which is partly wire, so the corners are balanced together.

.. list-table:: Mean clock arrival at the registers, flat, both levels linked, ns (make clock-balance)
   :header-rows: 1
   :widths: 40 20 20 20

   * - registers
     - fast
     - typ
     - slow
   * - ldpc_core, clk (14,763), releases 1.0 and 1.1
     - 0.721
     - 1.032
     - 1.573
   * - top, clk (44), release 1.0 (r09)
     - 0.776
     - 1.155
     - 1.848
   * - top, clk (44), release 1.1 (r10)
     - 0.675
     - 1.007
     - 1.610
   * - top against ldpc_core, release 1.0
     - +0.055
     - +0.123
     - +0.275
   * - top against ldpc_core, release 1.1
     - -0.045
     - -0.024
     - +0.037
   * - top, aclk (205), release 1.1
     - 0.700
     - 1.019
     - 1.618
   * - ldpc_core, clk (14,763), release 1.3 (r18)
     - 1.013
     - 1.460
     - 2.239
   * - top, clk (44), release 1.3 (r18)
     - 0.966
     - 1.432
     - 2.292
   * - top against ldpc_core, release 1.3
     - -0.047
     - -0.028
     - +0.053
   * - top, aclk (221), release 1.3 (r18)
     - 0.988
     - 1.434
     - 2.271
   * - ldpc_core, clk (14,763), release 1.3.1 (r22)
     - 1.012
     - 1.457
     - 2.235
   * - top, clk (44), release 1.3.1 (r22)
     - 0.964
     - 1.431
     - 2.284
   * - top against ldpc_core, release 1.3.1
     - -0.048
     - -0.026
     - +0.048
   * - top, aclk (221), release 1.3.1 (r22)
     - 0.995
     - 1.445
     - 2.288
   * - ldpc_core, clk (14,763), release 1.4 (r28)
     - 1.059
     - 1.536
     - 2.360
   * - top, clk (44), release 1.4 (r28)
     - 1.014
     - 1.504
     - 2.402
   * - top against ldpc_core, release 1.4
     - -0.045
     - -0.032
     - +0.042
   * - top, aclk (221), release 1.4 (r28)
     - 1.030
     - 1.495
     - 2.369

Each figure is the mean of the early and late arrival with the constraints'
derates. ``make clock-balance`` fails beyond 0.06 ns between the levels on
clk. The top's registers behind its data inputs are also repaired with 0.1 ns
more hold margin than the constraints ask (flow/common/port_margin.tcl), so
that hold holds whichever level's registers the chip times the ports against.

Since release 1.3.1 the balance is set on the routed top. ldpc_core's views
give its mean insertion delay against the transition at its clk pin
(``mean_by_transition`` in each .insertion file), since the top's buffer
slows the block's first stage by about 0.04 ns at slow against an ideal
edge. The top's clock-tree stage aims at zero with that table, and a trim
stage after the ECO stage measures the levels at slow, typical and fast on
extracted parasitics and sizes the buffer between the top's clock gate and
ldpc_core's clk pin (flow/lawsonite_ldpc/trim.tcl). Its measure reads the
top 0.004 ns earlier against the block than ``make clock-balance`` at each
corner (r19). The 0.09 ns between slow and fast comes from the top's
register chain, which that one buffer cannot take back. Since release 1.4
the trim also sizes the buffers of the top's register chain and the block's
clock inverters, by steepest descent, in rounds that each start from the
flat measure of ``make clock-balance`` itself, so that the model's bias of
0.005 to 0.007 ns is taken out (r27).

In release 1.3 the registers of both levels see the clock about 0.67 ns later
at slow than in releases 1.0 and 1.1, because of the clock gates and the SRAM
lead. The release 1.3 rows come from the release run r18, which rebuilt the
layout of r17 cell for cell (both final DEFs are equal).

.. list-table:: Insertion delay published in the timing views, ns (1.1 from r10, 1.3 from r17)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - figure
     - 1.1 fast
     - 1.1 typ
     - 1.1 slow
     - 1.3 fast
     - 1.3 typ
     - 1.3 slow
   * - top clk, max clock-tree path (Liberty), ldpc_core's latest register
     - 0.777
     - 1.119
     - 1.724
     - 1.064
     - 1.526
     - 2.333
   * - top clk, min clock-tree path (Liberty)
     - 0.429
     - 0.649
     - 1.009
     - 0.286
     - 0.425
     - 0.669
   * - top aclk, max clock-tree path (Liberty)
     - 0.700
     - 1.015
     - 1.608
     - 0.989
     - 1.424
     - 2.242
   * - top aclk, min clock-tree path (Liberty)
     - 0.667
     - 0.967
     - 1.534
     - 0.932
     - 1.353
     - 2.147
   * - top clk, its own 44 registers, mean / latest (views session)
     - 0.691 / 0.692
     - 1.025 / 1.029
     - 1.635 / 1.640
     - 0.993 / 0.998
     - 1.465 / 1.473
     - 2.341 / 2.352
   * - ldpc_core clk, max clock-tree path (Liberty)
     - 0.625
     - 0.891
     - 1.368
     - 0.914
     - 1.302
     - 1.982
   * - ldpc_core clk, its 14,763 registers, mean / latest (views session)
     - 0.601 / 0.656
     - 0.841 / 0.936
     - 1.263 / 1.437
     - 0.916 / 0.960
     - 1.301 / 1.367
     - 1.979 / 2.082

The Liberty figures are the clock-tree paths at the least input slew of each
table. The views-session rows are the figures that each corner's timing
session prints (build/<level>/abstract/views_*.log), where the mean is that
of the late arrival. L, which the top balances against and the 1.9 ns limit
applies to, is the mean of the early and late arrival that ldpc_core's views
write to ldpc_core_<corner>.insertion: 0.845, 1.204 and 1.834 ns at fast, typ
and slow (r17).

Clock references
----------------

Every port budget in the constraints counts from the clock at registers, not
from the clock pin. The stand-alone SDC of each mode names the reference:

* clk budgets (stream ports, scan ports of chains 0 to 16) use the top's clk
  register nearest the mean arrival of the top's own clk registers. In the
  top's own timing ldpc_core is a macro, so its registers do not count.
* aclk budgets (AXI4-Lite, irq, scan port 17) use the top's aclk register
  nearest the mean of the aclk registers, at every level.

In a flat session of both levels the same helper picks an ldpc_core register
for clk, since the block's registers outnumber the top's. The two references
differ by the top-against-ldpc_core row above, at most 0.048 ns in release
1.3.1 (0.053 ns in 1.3), and the port registers' extra 0.1 ns of hold margin covers it. Flat
timing met in every mode with the block's reference (setup +0.583 ns, hold
+0.094 ns, r18 and r22).

The chip drives the block's clk and aclk pins, which are sinks that receive
the clock earlier than the reference registers by the published insertion
delay: the top's own 44 clk registers' mean in the views session (0.993,
1.469 and 2.338 ns at fast, typ and slow in release 1.3.1, r22), with
ldpc_core's registers within 0.048 ns of it. The chip therefore clocks its own flops on the
stream and AXI interfaces that much after its arrival at the clk pin, and any
difference comes out of the port budgets. The clk and aclk figures differ by less than
the spread of ldpc_core's register latency, so the chip can drive both pins
at one arrival time.


Ports
=====

Pins
----

Every signal port has a port buffer (sg13g2_buf_4) of its own in the top, so
the chip sees one known load and drive at each pin. Signals use Metal1 to
Metal5 and the grids Metal5 to TopMetal2. The top has 259 signal pins and the
three supply pins at the taps.

.. list-table:: Pin sides and positions of releases 1.0 to 1.2 and 1.3.1
   :header-rows: 1
   :widths: 8 14 44 34

   * - side
     - layer
     - ports
     - position
   * - west
     - Metal3
     - in_valid, in_ready, in_data[47:0], in_last
     - y 216.7 to 274.7
   * - east
     - Metal3
     - out_valid, out_ready, out_data[47:0], out_last, out_status[4:0]
     - y 807.2 to 853.4, below the keep-out
   * - south
     - Metal2, Metal4
     - s_axi_* that the block reads or drives, irq at x 1239.4
     - x 954.2 to 1358.4, bresp and rresp at x 1505.3 to 1507.2
   * - south
     - Metal2, Metal4
     - the 22 unread inputs s_axi_awaddr[1:0], s_axi_araddr[1:0],
       s_axi_wdata[31:16], s_axi_wstrb[3:2]
     - x 1.9 to 6.7 and 2982.7 to 2986.6
   * - south
     - Metal2
     - aclk, aresetn, clk, pwr_ack, pwr_req, pwr_good, rst_n
     - x 1150.1, 1447.7, 1454.4, 1469.8, 1470.7, 1474.6, 1495.7
   * - south
     - Metal2, Metal4
     - test_mode, scan_en, scan_in[17:0], scan_out[17:0]
     - test_mode at x 1679.0. scan_en and scan_in[6:0], [15:10] at x 2309.8
       to 2315.5, scan_in[9:7] at 2708.2 to 2709.1, scan_in[17:16] at
       2987.5. scan_out[15:0] at x 2361.6 to 2371.2, scan_out[17:16] at
       1506.2 to 1507.2

Each pin's layer, centre and size is in flow/lawsonite_ldpc/pins.csv, which
scripts/pin_table.py wrote from release 1.2's LEF. The floorplan places every
pin from that table, and ``make check-pins`` holds the final DEF and the
abstract LEF to it within 0.005 um (the views' LEF is held to it by ``make
views``). ldpc_core's pins are held the same way by flow/ldpc_core/pins.csv.

Release 1.3 moved the top's pins, which is a fault of that release. Its
floorplan stage placed the signal pins anew, each group only held to its side
and span, so 218 of the 259 pins moved against releases 1.0 to 1.2,
out_data[20] the most at 283 um. Release 1.3.1 puts every pin back: the pins
of releases 1.0 to 1.2, 1.3.1 and 1.3.2 are the same, and a chip that
integrated release 1.2 takes release 1.3.2 without rerouting its pins. The taps never
moved. No later release moves a pin unless its own change asks for it.

The unread AXI inputs still need a driven level from the chip.

Port budgets
------------

The budgets below are the chip's share of each path, given to the block as
input and output delays. The block's share is the period less the 0.2 ns
setup uncertainty and the chip's share. Inputs are timed with an
sg13g2_buf_4 driving them and outputs with a 20 fF load, and hold with 50 ps
of uncertainty at the fast corner.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 20 30 10 20 20

   * - interface
     - ports
     - clock
     - chip's share, max / min
     - block's share
   * - demodulator stream
     - in_valid, in_data, in_last; in_ready
     - clk
     - 2.7 / 0.0 ns
     - 3.766 ns
   * - output stream
     - out_valid, out_data, out_last, out_status; out_ready
     - clk
     - 3.6 / 0.0 ns
     - 2.866 ns
   * - AXI4-Lite
     - s_axi_*, irq
     - aclk
     - 6.7 / 0.0 ns
     - 6.432 ns
   * - scan
     - scan_in, scan_out (chains 0 to 16 on clk, 17 on aclk)
     - clk, aclk
     - a fifth of the period, 1.333 ns in func and decoder_off, 8.0 ns in
       scan_shift
     - the rest
   * - power control
     - pwr_req, pwr_good; pwr_ack
     - none
     - none, asynchronous
     - 3.0 ns at most between the pin and its first or last flop
   * - resets
     - rst_n, aresetn
     - none
     - none, asynchronous
     - 3.0 ns at most to the synchronizers (func, decoder_off)
   * - test controls
     - test_mode, scan_en
     - static
     - low in func and decoder_off, high in scan_shift
     -

The chip's shares are the same at both grades; at 6.0 ns the block's
share of each path is 0.666 ns less (12.0 ns aclk: 5.1 ns on AXI4-Lite).
The scan budget is a fifth of the period: 1.333 ns at 150 MHz and 1.2 ns at
6.0 ns in func and decoder_off. Inside the block, ldpc_core's constraints
take the chip's share plus the top's: 0.3 ns on the stream inputs (the top's
port buffer and wire) and 0.6 ns on the stream outputs (clamp, buffer and
wire), see the specification's port budgets.

The chip times the block in three modes, one constraints file each and one
set for each grade:

* func, everything at the functional clocks.
* decoder_off, always-on logic only, with the decoder clock gate closed and
  isolation asserted. This is the mode while VDD_DEC is off.
* scan_shift, every chain shifting at 25 MHz with scan_en, test_mode, rst_n
  and aresetn held high. The stream and AXI budgets stand as in func.


Test
====

Scan
----

.. list-table:: Scan chains (r17, scan reports of the placement stage)
   :header-rows: 1
   :widths: 14 22 12 52

   * - chains
     - level
     - clock
     - flops
   * - 0 to 15
     - ldpc_core
     - clk
     - 922 in chains 0, 3, 6, 9 and 12, 923 in the others, 14,763 in all
   * - 16
     - top, clk logic
     - clk
     - 44
   * - 17
     - top, aclk logic
     - aclk
     - 221 (205 in release 1.1)

Chain k runs from scan_in[k] to scan_out[k]. Every chain stays within one
domain and one clock, and no chain ends on the first stage of a synchronizer.
In ldpc_core the flops are grouped by the clock net at their pins, which puts
each clock gate's branch together, and then taken in placement order, so a
shift path crosses between branches only where a chain passes from one group
to the next. The top's chains are stitched in placement order. Chain 17
holds the 217 aclk flops of the register file and the four of the aclk reset
synchronizer. In r17 scan_in[17] reaches power_drops_q[4], timeout_limit_q[6]
ends the chain, and the 16 flops of UNCORRECTED (uncorrected_q) lie among
those of FRAMES in placement order. Since the placement decides the order,
the tester must take it from the release's netlist.

* test_mode is high for scan test only. It forces the decoder clock gate on,
  holds the clamps open and lets both synchronized resets follow rst_n and
  aresetn, so VDD_DEC must be on during scan test.
* scan_en is high while shifting. The tester holds rst_n and aresetn high for
  the whole shift.
* The test enable of each of ldpc_core's 13 clock gates is scan_en, so every
  gate is open while shifting. In capture the gates follow their functional
  enables.
* Both scan controls must be low in functional use.
* Only the shift is timed (mode scan_shift). Capture, with test_mode high and
  scan_en low, has no mode of its own.

Memory BIST
-----------

Memory BIST needs no test pin. It runs March C- on all 17 SRAMs at once and
is started by software through the register file (doc/interface.rst, BIST
from software). The procedure is:

1. Check that the decoder is on and idle, STATUS[0] = 1 and STATUS[1] = 0,
   with no power-down requested. A beat, frame or output held anywhere makes
   the decoder refuse, so the demodulator stream should be paused.
2. Set IRQ_ENABLE[1] and IRQ_ENABLE[2] if the end is to raise irq.
3. Write 1 to BIST_CTRL[0] (0x018) with wstrb[0] set.
4. A request that the register file refuses at once sets STATUS[5] and
   IRQ_STATUS[2]. Otherwise STATUS[3] to STATUS[5] are cleared and the
   decoder starts (STATUS[2] rises) or refuses within four clk cycles.
5. The input port is closed while BIST runs, for 2,560 to 3,000 clk cycles
   (17.1 to 20.0 us at 150 MHz).
6. At the end STATUS[3] is set and STATUS[4] is 1 if any macro failed
   (IRQ_STATUS[1]), or STATUS[5] is set for a refusal (IRQ_STATUS[2]).
7. Clear IRQ_STATUS by writing 1 to its bits.

STATUS[4] is one flag for all 17 SRAMs, so the registers do not tell which
macro failed. A request still in progress when the decoder goes off or into
reset ends as refused, and aresetn clears it without an answer.

A failing BIST locks nothing. The decoder stays on and idle, the input port
reopens, and frames are taken and decoded as after a pass; they decode
correctly where the defect lies in a word that no frame uses, and are not
specified otherwise. A new request runs the march again, so a permanent
defect fails every request (doc/interface.rst, BIST from software).

Netlists and the bench simulate the SRAMs on the project's model
(sim/sram/ldpc_sram_models.sv). It behaves as the kit's model cycle for cycle
(r23, ``make sram-model-compare``) and can carry a stuck-at cell that a
plusarg plants in one instance::

    +sram_fault=dut.u_core.u_input_buffer.u_half_1.u_macro:220:33:sa1

(instance, word, bit, sa0 or sa1). The hand-off netlists were simulated with
it: sign-off's netlist runs of the bench, which include three runs with a
defect in one macro of each kind (r24), and the project's scan shift,
decoder-off and netlist BIST checks. In the netlist BIST check BIST ends
2,602 clk cycles after the request with STATUS 0x09 (on, done); a stuck cell
planted through the model, or a stuck read data bit forced at a bank macro's
pin, gives 0x19 (done, fail) (r24).

SRAM model
----------

sim/sram/ldpc_sram_models.sv is a simulation view of the three macro kinds,
written from the macros' documented behaviour under the kit's module names
and ports. It is not RTL and is not synthesized.

===============================  ============================================
module                           macro
===============================  ============================================
RM_IHPSG13_1P_256x48_c2_bm_bist  one port, 256 words of 48 bits
RM_IHPSG13_1P_256x64_c2_bm_bist  one port, 256 words of 64 bits
RM_IHPSG13_2P_256x32_c2_bm_bist  two ports (A and B), 256 words of 32 bits
===============================  ============================================

Each port acts on the rising edge of its clock:

* BIST_EN high selects the port's BIST inputs (clock, enables, address, data,
  bit mask) in place of the functional ones.
* MEN and WEN high write the word: each bit whose mask bit is 1 takes the
  data bit, the others keep their value. With REN high as well, the output
  register takes the word as written (write-through).
* MEN and REN high with WEN low load the output register with the word.
* Otherwise the output register holds. DOUT is the output register.
* DLY selects the internal read timing and has no function in the model.

Words never written read unknown, as does the output register before its
first read. On the two-port kind, a read on one port and a write on the other
to one address in the same cycle read the old word. ``make
sram-model-compare`` checks this behaviour cycle by cycle against the kit's
model (r23).

A defect is planted by a plusarg; with none, the model has no defect::

    +sram_fault=INSTANCE:ADDRESS:BIT:KIND

INSTANCE is the macro instance's hierarchical name, from the design's top or
any level above it (dut.u_core.u_input_buffer.u_half_0.u_macro, or the same
from the bench's top). Names of a flattened netlist match too: the
backslashes and spaces of escaped names are dropped, '/' reads as '.', and a
``u_`` prefix at the start of any part is ignored, since a netlist writer may
add one to every instance (u_u_core, u_g_row[1]). ADDRESS and BIT are
decimal. KIND is sa0 or sa1: that cell of that word reads as 0 or 1 on every
port, in reads and write-through alike, whatever was written. A plusarg that
cannot be parsed, is out of range, or names no instance of the models stops
the run with an error at the first clock edge, as does a name that matches
more than one instance.


Keep-out and monitor
====================

The northeast corner of the die, 350 x 350 um from the corner at
(2639.44, 1517.32) to (2989.44, 1867.32), is reserved for the chip's process
and temperature monitor. Its west 309.68 um lie over ldpc_core, which carries
the keep-out as a placement blockage and a Metal1 to Metal5 obstruction (x from
2599.1 and y from 1456.4 in ldpc_core). The east 40.32 um are the top's east
column, whose rows end below the keep-out.

In the r17 layout the keep-out holds no cell, no row and no Metal1 to Metal5
shape in either level (``make check-layout``, r18). It is covered on the
upper layers by the supply grid:

* TopMetal1, ldpc_core's supply straps, 4 um wide, running north-south over
  the block's height. Six VDD_DEC and six VSS straps cross the keep-out,
  alternating every 25 um between x 2657.6 and 2932.6. The top's VSS strap
  of the east column (x 2970.24 to 2974.24) also runs through it.
* TopMetal2, the top's straps, 10 um wide, running east-west. Seven VDD_DEC
  straps (ending at x 2934.62) and eight VSS straps (ending at x 2974.24)
  cross the keep-out, alternating every 23.34 um, with vias to the block's
  TopMetal1 straps wherever they cross.

The top's LEF leaves Metal1 to Metal5 free in the keep-out and obstructs
them over the rest of the outline. It obstructs TopMetal1 and TopMetal2 over
the whole outline, the keep-out included, because the straps above stand
there.

The chip places the monitor as a fixed instance inside the keep-out. The
monitor overlaps the block's outline, so the chip's placement checks must
allow that overlap, and the monitor needs its own halo to the block's shapes
along the keep-out's west and south edges. The monitor must use no layer
above Metal5.

The keep-out's north and east edges are the die edges of the block, so the
chip reaches the monitor on Metal1 to Metal5 across those edges. The block
obstructs Metal1 to Metal5 beyond the keep-out's west and south edges, so a
net that comes from the chip's west or south must be routed round the block
outside its outline and enter from the north or east. The monitor's pins
should face north or east for this reason.

The monitor takes its supply and ground from the chip's own grid, brought in
on Metal1 to Metal5 across the north or east edge. The block offers no supply
pin in the keep-out. The straps over it carry VDD_DEC, which is off
while the decoder is off, and VSS, and none of them may be tapped.


Hand-off views
==============

The chip receives the block as one folder, build/views, which ``make views``
gathers from the finish stage and the abstracts of both levels. Each view is
then read back by another program than the one that wrote it, and
build/views/readback.txt lists the verdicts with the commit, the hashes of
both DEFs and the sign-off runs compared. The target fails if any read-back
fails, and ``make views-fault`` shows each read-back failing on a bad copy of
its view.

.. list-table:: Views (LEVEL is ldpc_core or lawsonite_ldpc)
   :header-rows: 1
   :widths: 12 38 50

   * - view
     - files
     - read back by
   * - GDS
     - lawsonite_ldpc.gds, ldpc_core.gds
     - KLayout: one top cell, outline equal to the DEF die, ldpc_core placed
       once and equal to its own GDS, no Metal1 to Metal5 shape in the
       keep-out
   * - netlist
     - lawsonite_ldpc.v, ldpc_core.v
     - OpenSTA links both with every cell from Liberty; cells counted against
       the DEF less fillers
   * - LEF
     - lawsonite_ldpc.lef, ldpc_core.lef
     - parsed: pins against the netlist's ports, supply pins at the taps,
       keep-out free of Metal1 to Metal5 and equal to the layout's blockages
   * - Liberty
     - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
     - OpenSTA reads each; corner, pins and insertion delay checked
   * - SPEF
     - LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef
     - nets and capacitance of each corner against sign-off's parasitics
   * - SDC
     - lawsonite_ldpc.MODE.sdc for func, decoder_off and scan_shift;
       ldpc_core.MODE.sdc for func and scan_shift; the same with _6ns for
       the 6.0 ns grade
     - each read alone with the views' netlist and SPEF; worst setup at slow
       and hold at fast within 10 ps of sign-off's figure for the mode at
       the file's grade
   * - UPF
     - lawsonite_ldpc.upf
     - read_upf of the layout tool on the top's netlist, then every name
       looked up and the supply ports compared with the LEF's supply pins
   * - IR maps
     - ir_maps/ (150 MHz) and ir_maps_6ns/: LEVEL.RAIL.png,
       LEVEL.RAIL.voltage.csv, report.txt
     - pictures decoded, node files parsed against the DEF's instances

The chip needs the top's views. The top's netlist instantiates ldpc_core, so
the block's netlist, Liberty, SPEF and GDS come along for flat timing, LVS
and power analysis.

* The LEF abstracts close every routing layer over the outline but for the
  pins. The top's has the keep-out cut out of its Metal1 to Metal5
  obstructions (scripts/views_lef.py), and its only supply pins are VDD,
  VDD_DEC and VSS on TopMetal2 at the taps.
* The Liberty views are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast
  (1.32 V, -40 C), each written in a timing session of its own. Their
  insertion delays are given under Clocks.
* The SPEF is OpenROAD's extraction of the final DEF with the kit's rules,
  which have one model, scaled to three RC corners as in sign-off:
  capacitance 1.12 times nominal at slow, 1.0 at typ and 0.88 at fast,
  resistance nominal. The layout tool's own extraction is not used; it
  read 4% more capacitance on the r07 top.
* The constraints are one file per mode, written by OpenROAD's timer after
  the mode's constraints were read on the final DEF behind the clock tree.
  Every budget names its reference pin and every pattern is resolved, so a
  file needs neither the level's common constraints nor the sign-off tool's
  sdc.tcl. One reference pin serves slow and fast together, where sign-off
  picks the nearest at each corner. The read-back times the cells with the flow
  platform's Liberty (revision 0.1.3), as sign-off does, rather than the
  kit's (0.1.4) that the layout flow reads.
* The UPF states the domains PD_TOP and PD_DEC (u_core), VDD_DEC as a supply
  port switched outside the block, and the isolation by the clamps. The
  views' copy names the isolation signal as the register pin of the final
  netlist (u_power_seq.isolate_q$_DFF_P_/Q), because the flattened netlist
  no longer has the RTL name. The read-back does not check what the
  isolation does. That the clamps hold every output of u_core low is covered
  by the decoder-off netlist simulation (``make decoder-off``).

``make views`` gathers the views of release 1.4 in build/views, with the
constraints and IR maps of both grades (see r28 for its read-backs). In the
release run r22 of release 1.3.1 all 24 read-backs passed, the LEF read-backs now including
each pin against the level's pin table, and ``make views-fault`` failed
every read-back on its bad input. Release 1.3 had 24 of 24 in r18, and
releases 1.1 and 1.2 had 24 of 24 each in r12.


Spare cells and the metal-only ECO
==================================

From release 1.5 both levels carry spare cells for fixes in metal alone:
30 clusters in ldpc_core (780 cells, 10,451 um2, on VDD_DEC) and 2 in the
top's always-on strip (52 cells, 599 um2, on VDD). They are named
``spare_cNN_KIND_I``, fixed in place, tied off by tie cells of their own
cluster and outside the scan chains until used (doc/specification.rst,
spare cells). The chip's cell counts and power include them: they take
0.0001 mW, all leakage (r30).

Release 1.6 lays both levels out anew with the same clusters and uses none
of them: all 780 and 52 are left for an ECO. Release 1.5.1's metal-only ECO
(doc/eco.rst, at commit 1209690) used some of them. The masks that it changed
are the GDS layers whose shapes differ from release 1.5's, counted by
``make masks`` (r31):

==============  ==================================  ===============================
level           layers changed                      shapes differing
==============  ==================================  ===============================
ldpc_core       Metal1 to Metal4, Via1 to Via3      229 (Metal2 45, Via2 66)
lawsonite_ldpc  Metal1 to Metal5, Via1 to Via4      1,523 (Metal2 314, Via2 332)
==============  ==================================  ===============================

No base layer (Activ, GatPoly, the implants, NWell, Cont) and no TopMetal
changed. The spares that it left:

==============  ======  ============================================================
level           left    kinds
==============  ======  ============================================================
ldpc_core       775     60 scan flops, 60 AND2, 60 NAND2, 59 NOR2, 30 each of XOR2,
                        OR2, MUX2, NOR4, buf_2, buf_4, inv_2, delay cell and antenna
                        diode, 28 A21O, 28 inv_1, and their tie cells
lawsonite_ldpc  30      3 NOR2, 2 OR2, 2 inv_1, 1 MUX2, 2 buf_2, 4 delay cells, 2
                        antenna diodes, and their tie cells; no flop
==============  ======  ============================================================

In release 1.5.1, chain 17 led with its two flops and held 223 flops.

Status at release 1.4
=====================

Release 1.4 adds the 6.0 ns grade (see Clocks). It keeps release 1.3.2's RTL,
and one new layout, built with the 6.0 ns constraints, serves both grades.
The 6.0 ns trial on release 1.3.2's flow (r26) and the layout attempt (r27)
are in runs/. Release 1.3.2 (r25) kept release 1.3.1's layouts and added the
SRAM model; release 1.3.1 put the top's pins back at those of releases 1.0 to
1.2; release 1.3 lowered ldpc_core's power from 268.9 to 182.9 mW with 13
clock gates.

r28 signed the layout off whole at both grades with ``--record``, and the
release run r29 was ``make signoff RELEASE=1`` from a clean checkout of
6226613 with an empty build folder; its top run at 150 MHz was repeated on
15020b6, which names that run's block report, and the summary then passed 58
of 58 lines under the release bars.

.. list-table:: Sign-off of release 1.4 (r28)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ldpc_core, 150 MHz
     - ldpc_core, 6.0 ns
     - top, 150 MHz
     - top, 6.0 ns
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup, slow
     - +0.870 ns
     - +0.204 ns
     - +0.856 ns
     - +0.190 ns
   * - recovery, slow
     - +0.916 ns
     - +0.250 ns
     - +1.984 ns
     - +1.984 ns
   * - hold, fast
     - +0.119 ns
     - +0.119 ns
     - +0.132 ns
     - +0.132 ns
   * - power, workload, typ
     - 185.2 mW
     - 205.7 mW
     - 186.8 mW
     - 207.5 mW
   * - IR at peak, sign-off
     - VDD_DEC 0.07%, VSS 0.06%
     - VDD_DEC 0.08%, VSS 0.06%
     - VDD 0.06%, VDD_DEC 0.57%, VSS 0.56%
     - VDD 0.07%, VDD_DEC 0.64%, VSS 0.62%
   * - flat timing, own
     -
     -
     - setup +0.875 ns, hold +0.104 ns
     - setup +0.209 ns, hold +0.104 ns
   * - IR maps at 1.25 times peak, own
     -
     -
     - VDD_DEC 0.46%, VDD 0.18%
     - VDD_DEC 0.50%, VDD 0.19%

Both grades share the one layout's checks: coverage 99.0% and 97.9% (block)
and 99.0% and 97.2% (top) of lines and branches, mutants 29 of 30 and 19 of
20 (block) and 27 of 30 and 19 of 20 (top), DRC and LVS clean, equivalence
proved. The own checks of the one netlist passed once: scan shift through all
18 chains (15,028 flops), decoder-off (20,183 clk cycles, 8 frames), the
netlist BIST, and the layout checks (18 of 18, every pin at its table). Those
whose figures depend on the period passed at each grade: flat timing and the
IR maps above, the SRAM timing (read setup +1.184 ns at 150 MHz and +0.518 ns
at 6.0 ns, hold into the SRAMs +0.216 ns, 41 of 4,848 inputs on delay cells,
every SRAM in its lead window), the clock balance (+0.042, -0.032 and
-0.045 ns at slow, typ and fast) and the power by group.

Throughput
----------

An iteration takes 700 cycles at the ports (bench, both grades; bound 780):
4,666 ns at 150 MHz and 4,200 ns at 6.0 ns. A frame that runs to the limit of
10 iterations holds the decoder for about 254 + 7,000 = 7,254 cycles: 48.4 us
at 150 MHz and 43.5 us at 6.0 ns, 14.9 and 16.5 Mbit/s of information bits
(720 a frame). A frame that converges sooner takes fewer iterations at both
grades alike.

Power is 185.2 mW for ldpc_core at the workload at 150 MHz and 205.7 mW at
6.0 ns (typ, r28); the always-on logic adds 1.6 and 1.8 mW. The supply budget
is 242.0 mW for ldpc_core at either grade.

Open items
----------

Nothing fails under the release bars. Still open:

* ldpc_core's insertion delay L is 1.908 ns at slow, 0.008 ns over the 1.9 ns
  that the specification holds it to (r28). The chip clocks its interface
  flops that much later after the clk pin than the limit promises; the port
  budgets, flat timing and the levels' balance are signed off on this L at
  both grades.

* Mutant survivors: the top's 12 and 14 rest on the proofs of ``make
  mutant-proofs`` (r20), 24 on the unit bench's bist_fault (its defect lies
  in another macro of the bank than the bench's run plants) and control 98
  on reasoning and simulation of the power-up; ldpc_core's 10 on a
  simulation bound and control 99 on a proof (r20).
* The top's sign-off IR still draws ldpc_core's current at one node. Its
  figures pass the top's share of 1.2%, and the hand-off IR maps are the
  block-feed mesh's.
