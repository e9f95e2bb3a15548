========================
Lawsonite-LDPC interface
========================

The block takes a demodulator stream on its west edge and sends decoded frames
out on its east edge, both on clk. Software reaches it through an AXI4-Lite
slave on aclk on the south edge, where the chip's power controller also drives
two asynchronous levels and reads a third. Every output port is driven from
flops: directly, through a clamp, or, for in_ready and the AXI awready, wready
and arready, through logic whose inputs are flops only. So no stream or AXI
input reaches an output in the same cycle and no ready waits for its valid.

A transfer on any valid/ready pair happens on a rising edge of the port's clock
at which both are high. The arithmetic, schedule and power sequencer behind
these ports are in doc/specification.rst.


Ports
=====

The reset value is the value while the logic behind the port is in reset. The
stream outputs also hold it while the decoder is off, through the clamps.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 8 46

   * - port
     - dir
     - width
     - clock
     - reset
     - function
   * - clk
     - in
     - 1
     -
     -
     - 150 MHz core clock
   * - aclk
     - in
     - 1
     -
     -
     - 75 MHz register clock, rising edges on every other clk rising edge
   * - rst_n
     - in
     - 1
     - async
     -
     - clk domain and decoder reset, active low
   * - aresetn
     - in
     - 1
     - async
     -
     - aclk domain reset, active low
   * - in_valid
     - in
     - 1
     - clk
     -
     - input beat valid
   * - in_ready
     - out
     - 1
     - clk
     - 0
     - input port open
   * - in_data
     - in
     - 48
     - clk
     -
     - eight 6-bit channel LLRs
   * - in_last
     - in
     - 1
     - clk
     -
     - last beat of an input frame
   * - out_valid
     - out
     - 1
     - clk
     - 0
     - output beat valid
   * - out_ready
     - in
     - 1
     - clk
     -
     - consumer ready
   * - out_data
     - out
     - 48
     - clk
     - 0
     - 48 decoded bits
   * - out_last
     - out
     - 1
     - clk
     - 0
     - last beat of an output frame
   * - out_status
     - out
     - 5
     - clk
     - 0
     - {converged, iterations[3:0]} of the frame
   * - s_axi_awvalid, s_axi_awaddr[11:0]
     - in
     - 1, 12
     - aclk
     -
     - write address
   * - s_axi_awready
     - out
     - 1
     - aclk
     - 0
     -
   * - s_axi_wvalid, s_axi_wdata[31:0], s_axi_wstrb[3:0]
     - in
     - 1, 32, 4
     - aclk
     -
     - write data and byte strobes
   * - s_axi_wready
     - out
     - 1
     - aclk
     - 0
     -
   * - s_axi_bvalid, s_axi_bresp[1:0]
     - out
     - 1, 2
     - aclk
     - 0, 0
     - write response, always OKAY
   * - s_axi_bready
     - in
     - 1
     - aclk
     -
     -
   * - s_axi_arvalid, s_axi_araddr[11:0]
     - in
     - 1, 12
     - aclk
     -
     - read address
   * - s_axi_arready
     - out
     - 1
     - aclk
     - 0
     -
   * - s_axi_rvalid, s_axi_rdata[31:0], s_axi_rresp[1:0]
     - out
     - 1, 32, 2
     - aclk
     - 0, 0, 0
     - read data, always OKAY
   * - s_axi_rready
     - in
     - 1
     - aclk
     -
     -
   * - irq
     - out
     - 1
     - aclk
     - 0
     - interrupt, active high level
   * - pwr_req
     - in
     - 1
     - async
     -
     - power-down request, high to turn the decoder off
   * - pwr_good
     - in
     - 1
     - async
     -
     - VDD_DEC is within its limits
   * - pwr_ack
     - out
     - 1
     - async
     - 1
     - decoder off, isolated and in reset
   * - scan_en, test_mode
     - in
     - 1, 1
     -
     -
     - scan shift enable and test mode, both low in functional use
   * - scan_in[17:0], scan_out[17:0]
     - in, out
     - 18, 18
     - clk, aclk
     -
     - chains 0 to 15 in ldpc_core (clk), 16 top clk, 17 top aclk


Input stream
============

A frame is 180 beats with in_last on the last. Beat t (0 to 179) carries code
bits 8t to 8t + 7, with in_data[6i+5:6i] the LLR of code bit 8t + i (6-bit two's
complement, 0.25 nat units, positive for a likely 0). Code bit 4v + b is bit b
of symbol v = 60c + k, so beat t holds symbols 2t (bits [23:0]) and 2t + 1
(bits [47:24]).

The first beat accepted after a reset, a power-up or an in_last starts a frame.
The input buffer checks the length:

* An in_last before the 180th beat (beat 179) drops the frame at that beat.
  The next beat starts a frame.
* A 180th beat without in_last drops the frame at that beat. Later beats are
  accepted and discarded up to and including the next in_last (a discard run).

Each wrong-length frame counts once as a length drop. After a short frame,
in_ready then stays low for up to four cycles while the drop is reported (six
if a long frame's drop is still being reported). A discard run is part of its
frame, so in_ready stays high through it while the port is open.

Within a frame in_ready stays high while the port is open. It can fall between
frames. The port is closed while the decoder is off or powering up, while BIST
runs, during a drain once no frame is in progress, while both buffer halves
are taken, after a short frame as above, from the first clk edge at which
ldpc_core samples cfg_flush high (the first after the edge that ends the
counted cycle reaching PD_TIMEOUT) until the decoder is off, within a frame
too, and for up to four cycles from a BIST request until BIST starts or is
refused, within a frame too. in_valid may rise and fall freely, and in_data
and in_last are read only on a transfer. Frames are decoded and sent in the
order they arrived.


Output stream
=============

A frame is 15 beats with out_last on the last. The 720 decoded bits are the
information symbols' decisions, bit 4n + b being bit b of symbol n, where
n = 60 (c / 2) + k for column blocks c = 0, 2 and 4. On beat t (0 to 14),
out_data[i] is bit 48t + i. out_status is {converged, iterations[3:0]} on every
beat of the frame, with iterations 0 to 10 (0 when the initial pass already
meets every check).

Once out_valid is high, out_data, out_last and out_status hold until the beat is
taken. The exceptions are a drain timeout, a supply loss and rst_n, after which
out_valid falls without out_last and the rest of the frame is lost. While
out_valid is low the other outputs are don't care. out_data and out_status
read 0 while isolation is on, which is while the decoder is off and in
power-up until step 3. From the release of isolation they are unknown until
the first frame. A power-up that pwr_good stops after step 3 shows them for
one cycle before isolation returns (Requests that meet).

While out_ready is low the next decoded frame waits for the serializer and the
decoder stalls. The input port keeps accepting until both buffer halves are
taken.


Registers
=========

The register file is an AXI4-Lite slave on aclk with 32-bit registers at word
addresses. Other addresses read 0 and ignore writes. Every response is OKAY.
Counters live in the always-on register file and survive power-down.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CAPABILITY
     - RO
     - 0x4C4402A3
     - [3:0] check units (3), [7:4] iteration maximum (10), [11:8] revision
       (2), [31:16] 0x4C44
   * - 0x004
     - CONTROL
     - RW
     - 0x0000000A
     - [3:0] iteration limit, 0 for the maximum of 10 (revision 2)
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - see below
   * - 0x00C
     - FRAMES
     - RO
     - 0x00000000
     - frames decoded, wraps
   * - 0x010
     - DROPS
     - RO
     - 0x00000000
     - [15:0] length drops, [31:16] power drops, each saturating at 0xFFFF
   * - 0x014
     - PD_TIMEOUT
     - RW
     - 0x00001000
     - [15:0] drain stream-wait limit in clk cycles
   * - 0x018
     - BIST_CTRL
     - WO
     - reads 0
     - [0] write 1 to request BIST
   * - 0x01C
     - IRQ_STATUS
     - RW1C
     - 0x00000000
     - [0] frame done, [1] BIST done, [2] BIST refused, [3] drain timeout or
       supply loss, [4] frame dropped, [5] uncorrected frame (revision 2)
   * - 0x020
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - [5:0] mask for IRQ_STATUS
   * - 0x024
     - UNCORRECTED
     - RO
     - 0x00000000
     - [15:0] frames handed to the serializer without converging, saturating
       at 0xFFFF (revision 1)

Unlisted bits read 0 and ignore writes.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 30 62

   * - bit
     - name
     - meaning
   * - 0
     - decoder on
     - from pwr_ack falling at power-up to isolation at power-down or supply
       loss
   * - 1
     - decoder busy
     - sts_busy, something held in the decoder or BIST running
   * - 2
     - BIST running
     - bist_busy
   * - 3
     - BIST done
     - the forwarded request completed, cleared by the next forwarded request
   * - 4
     - BIST fail
     - bist_fail at completion, valid while bit 3 is set
   * - 5
     - BIST refused
     - a refusal by the decoder or the register file, or a withdrawn request,
       cleared by the next forwarded request
   * - 6
     - timeout
     - a drain timeout or supply loss has happened, sticky until aresetn
   * - 7
     - converged
     - result of the last frame handed to the serializer, taken with its
       frame-done event; 0 after aresetn until the next frame
   * - 11:8
     - iterations
     - as bit 7

Bits 1 and 2 follow the decoder through its clamps and read 0 while it is off.
The other bits are held in the register file and survive power-down. A 0 from
a clamp always reads as safe: not busy, not running.

* CAPABILITY[11:8] is the revision of the register map. It reads 2 from
  revision 2 (release 1.6), which adds IRQ_STATUS[5] and IRQ_ENABLE[5] and takes
  CONTROL[3:0] = 0 as the iteration maximum, so CAPABILITY resets to
  0x4C4402A3. Revision 1 (releases 1.2 to 1.5), which added UNCORRECTED,
  reads 1 (0x4C4401A3). In releases 1.0 and 1.1 the field reads 0 and
  CAPABILITY resets to 0x4C4400A3. CAPABILITY is a constant: no reset changes
  it, and a read in the first access after any reset returns 0x4C4402A3.
* CONTROL[3:0] reads back as written, 0 included. The decoder latches it when
  it takes a frame for decoding and clamps it: 0 selects the iteration
  maximum of 10, 1 to 10 are taken as they are, and 11 to 15 become 10. In
  revision 1 and before, 0 became 1. A write takes effect at the next frame
  taken after it, a write of 0 as any other value (Requests that meet): the
  frame in decoding keeps the limit latched at its start.
  CONTROL survives power-down, supply loss and rst_n, so a 0 written before
  them still gives 10 iterations at most to the first frame after power-up;
  aresetn returns it to 10.
* FRAMES counts frames handed to the serializer. A frame later dropped from the
  serializer by a flush was already counted here and also counts as a power
  drop.
* UNCORRECTED counts the frames handed to the serializer with converged = 0,
  on the same frame-done event as FRAMES and STATUS[7]. A frame later dropped
  from the serializer by a flush was already counted, as in FRAMES. A frame
  lost before it reached the serializer, to a power drop, a supply loss or
  rst_n, is not counted, and neither is a frame whose frame-done pulse is cut
  off by a supply loss or rst_n, which FRAMES misses too. The count saturates
  at 0xFFFF like the halves of DROPS. It survives power-down, supply loss and
  rst_n, and only aresetn clears it. FRAMES wraps and UNCORRECTED does not,
  and the two are separate reads, so their difference gives the corrected
  frames only while UNCORRECTED is below 0xFFFF and FRAMES has not wrapped.
* IRQ_STATUS bits are set by their events and cleared by writing 1. Bit 4 is
  set by both kinds of drop. irq is a flop holding the OR of
  IRQ_STATUS & IRQ_ENABLE one aclk cycle later: it changes on the aclk edge
  after the edge that sets or clears a bit or writes IRQ_ENABLE.
* IRQ_STATUS[5], uncorrected frame (revision 2), is set on the frame-done
  event of every frame handed to the serializer with converged = 0, the same
  event that counts UNCORRECTED, so bit 0 is set with it. A converged frame
  sets bit 0 alone. As for UNCORRECTED, a frame later dropped from the
  serializer by a flush has already set it, and a frame lost before it
  reached the serializer (a power drop, a supply loss, rst_n) or whose
  frame-done pulse is cut off by a supply loss or rst_n does not set it. It is
  write-1-to-clear like the other bits: a write with wstrb[0] high and
  wdata[5] = 1 clears it, and a write with wstrb[0] low, or with wdata[5] = 0,
  keeps it. IRQ_ENABLE[5] masks it into irq. Bit 5 and IRQ_ENABLE[5]
  survive power-down, supply loss and rst_n, and only aresetn clears them.
* An event shows in its counter or IRQ_STATUS bit within four aclk cycles of
  its pulse.

AXI4-Lite slave
---------------

* awready, wready and arready are decoded from flops only and do not wait for
  their valids.
  awready and wready are high while no write is in progress. Address and data
  are accepted independently and in either order, and each ready falls after
  its own handshake.
* The register is written on the aclk edge after the later of the two
  handshakes, the edge at which bvalid rises. bvalid holds until bready.
  awready and wready rise again on the edge of the B handshake.
* arready is high while no read is in progress. rdata is loaded on the edge
  after the AR handshake from the registers as they stood before that edge,
  and rvalid rises with it and holds until rready. arready rises again on the
  edge of the R handshake.
* The slave holds at most one write and one read. The two channels are
  independent.
* Address bits [1:0] are ignored. wstrb is honored byte by byte, so a byte with
  its strobe low keeps its value (or, in IRQ_STATUS, is not cleared). A BIST
  request needs wstrb[0].
* awprot, arprot and the other AXI4 signals are not ports.

BIST from software
------------------

A write of 1 to BIST_CTRL[0] is forwarded to the decoder only when the decoder
is on and no power-down has started, STATUS[1] is 0 and no request is in
progress. Otherwise the register file refuses it at once, which sets STATUS[5]
and IRQ_STATUS[2] and leaves any request in progress alone.

A forwarded request clears STATUS[3] to STATUS[5] and stays in progress until
the decoder reports done or refused. The decoder answers within four clk cycles
by starting (STATUS[2] rises) or refusing. It refuses when a beat, frame or
output is held anywhere, a discard run goes on, or a drain is in progress. The
march is March C-, ten operations on each of the 256 addresses (2,560 in all),
so BIST ends no sooner than 2,560 and no later than 3,000 clk cycles. The
input port is closed while BIST runs. The request ends with STATUS[3] set and
STATUS[4] giving the result (IRQ_STATUS[1]), or with STATUS[5] set
(IRQ_STATUS[2]).

A request still in progress when the decoder goes off or into reset is
withdrawn and reported as refused, so every forwarded request ends in done or
refused unless aresetn clears it first.

A failing BIST ends like a passing one, with STATUS[4] set as well. When the
request ends, STATUS[2] is low and STATUS[3] and STATUS[4] are set, IRQ_STATUS[1]
is set, and irq rises if IRQ_ENABLE[1] is set. There is no separate fail event,
and the ports do not tell which macro failed. STATUS[4] holds until the next
forwarded request or aresetn clears it.

A failure locks nothing and powers nothing down. The decoder stays on and idle,
the input port reopens as after a pass, and the next frame is taken and decoded
as usual. The march ends with every word of every macro written to 0. A new
request clears STATUS[3] and STATUS[4] when it is forwarded and runs the whole
march again, so a permanent defect fails every request. Decoded frames are
correct when the defect lies in a word that a frame does not use (the words in
use are given under Schedule in doc/specification.rst), and are not specified
otherwise.


Power control
=============

pwr_req, pwr_good and pwr_ack are asynchronous levels. The inputs pass two-flop
synchronizers on clk and are seen two to three clk edges after they change, so
each level must be held for at least three clk cycles. pwr_ack changes only on
a clk edge and does not glitch. The chip's side of this handshake is in
doc/integration.rst.

* Power-up runs whenever pwr_req is low and pwr_good is high while the decoder
  is off (steps in doc/specification.rst). pwr_ack falls within 28 clk cycles
  of the later of the two input changes, and in_ready can rise from the next
  cycle.
* Power-down runs whenever pwr_req is high while the decoder is on. The input
  port accepts until the in_last of a frame in progress (a discard run
  included) and then closes. It closes at once if no frame is in progress.
  Every complete frame not yet taken for decoding, and the frame in progress
  if it completes, is dropped and counted as a power drop. A frame in
  progress that ends as a short frame, or as a long frame with its discard
  run, counts only as a length drop. The frame in decoding finishes and is
  sent.
* The drain waits for the stream partners for at most PD_TIMEOUT clk cycles in
  all, counting every cycle in which a frame in progress has in_valid low, a
  discard run goes on, or a beat waits with out_ready low. On expiry the
  decoder drops every frame it holds, including the partial input frame, a
  frame waiting for the serializer, the serializer's contents and, when it
  ends, the frame in decoding. The check- and variable-node units have no
  abort, so a frame in decoding is dropped at the end of the phase in progress.
  Each counts once as a power drop, and STATUS[6] and IRQ_STATUS[3] are set.
  A flush ends a discard run without a power drop, since its frame was counted
  as a length drop.
* When nothing is held any more, the decoder is isolated and reset, and pwr_ack
  rises.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - while asserted
     - after release
   * - rst_n alone
     - in_ready and out_valid fall at once, through the asynchronous output of
       the clk reset synchronizer. The power sequencer takes the clock-aligned
       reset, so by the third clk edge the decoder is isolated, its clock
       stops, its domain reset is asserted and pwr_ack rises. Everything it
       held is lost
       without a count, and a running BIST ends without done (its request is
       reported as refused). in_ready and out_* are low. The power-control
       synchronizers read pwr_req = 1 and pwr_good = 0. The register file
       keeps every register and counter, IRQ_STATUS[5], IRQ_ENABLE[5] and a
       CONTROL of 0 among them, irq holds its level, STATUS[0] to STATUS[2]
       read 0, and AXI keeps working.
     - If pwr_req is low and pwr_good high, power-up runs at once and in_ready
       rises within 36 clk cycles of the release. A beat held from the first
       cycle after release is accepted as the first beat (beat 0) of a
       frame. An access held from the first aclk cycle after release
       completes as at any other time and sees the kept registers
       (IRQ_STATUS[5], IRQ_ENABLE[5], CONTROL as written), with STATUS[0] to
       STATUS[2] reading 0 until power-up ends.
       The first frame taken after power-up latches CONTROL anew, 0 as 10.
   * - aresetn alone
     - The AXI readies, bvalid, rvalid and irq fall at once and no handshake
       completes. A transaction in flight is abandoned. Every register takes
       its reset value (IRQ_STATUS[5] and IRQ_ENABLE[5] 0, CONTROL 10), and
       events in this time are not recorded. The decoder
       sees the iteration limit 10, PD_TIMEOUT 4096 and no BIST request from
       the next aclk edge. The frame in decoding keeps its latched limit, a
       drain in progress goes on against the timeout of 4096, and a running
       BIST continues without its result being recorded. The streams carry
       on.
     - The readies rise on the fifth aclk edge after release (two synchronizer
       stages, two clock-aligned stages and the channel enable). An access held
       from the first cycle after release then completes and sees reset
       values, with STATUS[0] to STATUS[2] live: a read is taken on the sixth
       aclk edge and returns 0 from IRQ_STATUS and IRQ_ENABLE, 0x0000000A from
       CONTROL and 0x4C4402A3 from CAPABILITY. irq stays low until a bit is
       set and enabled again.
   * - both
     - as both rows above
     - as both rows above
   * - power cycle
     - The decoder's state is lost as for rst_n. Counters, CONTROL, PD_TIMEOUT
       and IRQ registers are kept, IRQ_STATUS[5], IRQ_ENABLE[5] and a CONTROL
       of 0 among them, and irq holds its level. AXI works throughout.
     - Power-up as above. An access in the first aclk cycle after pwr_ack
       rises or falls sees the kept registers, and the first frame taken
       after power-up latches CONTROL anew, 0 as 10.

No port accepts a transfer while the logic behind it is in reset. in_ready is
clamped low from isolation, which is asserted no later than the decoder's
domain reset and released after it, and the decoder keeps its port shut until
cfg_port_enable rises after isolation is released. A beat taken on the clk edge
at which rst_n first takes effect reaches logic not yet in reset, and is lost
with the rest of its frame. The AXI readies are reset asynchronously and stay
low until the fifth aclk edge after aresetn rises.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - AXI read and write to one register
     - A read whose AR handshake falls on or before the edge of the write's
       later handshake (AW or W) returns the old value. A later read returns
       the new value.
   * - AW and W handshakes in either order or together
     - Order is free. The write happens once both are in.
   * - read and write to different registers at once
     - Independent. The order of the R and B responses is free.
   * - counter read on the edge that it counts
     - The read returns the old value, and the event is counted.
   * - IRQ_STATUS write of 1 on the edge its event sets the bit
     - The bit stays set. This holds for bit 5 and the frame-done event of an
       uncorrected frame too.
   * - length drop, power drop and frame done on one edge
     - Each is counted.
   * - CONTROL write against a frame start
     - A frame taken on a clk edge after the aclk edge of the write uses the
       new limit. The frame in decoding keeps its own. A write of 0 in
       mid-traffic behaves the same way: the frames taken after it run up to
       10 iterations, and the frame in decoding keeps the limit that it
       latched; a write of another value while a frame runs at 0 leaves that
       frame at 10.
   * - PD_TIMEOUT write during a drain
     - The new value applies at once. If the count has already reached it,
       the flush follows at the next counted cycle.
   * - BIST_CTRL write while off, draining, busy or with a request in
       progress
     - Refused at once. A request in progress is not affected.
   * - BIST request against a frame arrival
     - A beat accepted on or before the clk edge at which the decoder closes
       its port makes it refuse. Otherwise BIST runs and the frame waits at
       the port until BIST ends.
   * - BIST request against pwr_req rising
     - If BIST started first, it completes and the drain then goes on. If the
       decoder sees the drain first, the request is refused.
   * - pwr_req rising against the in_last of an input frame
     - A frame taken for decoding before the decoder sees the drain is decoded
       and sent. Any other complete frame is dropped as a power drop.
   * - drain timeout against out_last
     - A beat taken on the edge at which the decoder first sees the flush (at
       ldpc_core the second clk edge after the first at which cfg_flush is
       high, at the top the third after the edge that ends the counted cycle
       reaching PD_TIMEOUT) is delivered. If it was out_last, the frame is
       complete and is not counted as a drop.
   * - drain timeout on the edge that nothing is held any more
     - The power-down starts without a flush and no timeout is reported.
   * - pwr_req falling during a drain
     - The drain and power-down complete. If pwr_good is still high, power-up
       follows at once.
   * - pwr_req rising during power-up
     - Power-up completes, then the drain starts.
   * - pwr_good falling during power-up
     - Power-up stops, the decoder stays off with pwr_ack high, and nothing is
       reported. If step 3 had released isolation, it is asserted again on the
       next clk edge, and for that one cycle out_data and out_status show any
       value, with out_valid, out_last and in_ready low.
   * - pwr_good falling while on or draining
     - Supply loss: isolation at the next clk edge after the synchronizer, then
       off with pwr_ack high. Held frames are lost without a count. STATUS[6]
       and IRQ_STATUS[3] are set.
   * - status pulse against the aclk sampling
     - Every two-cycle pulse spans one aclk edge and is counted once.


ldpc_core boundary
==================

ldpc_core is hardened and signed off on its own. Its ports keep the top's names
where they continue a top port. Every output but in_ready is a flop. in_ready
is logic whose inputs are flops only: the input buffer's ready flop, gated by
the flops of the sequencer and the input buffer that hold the port's state.
All but out_data and out_status read 0 while the domain reset is asserted.
Those two have no reset.
The ``cfg_*`` and ``sts_*`` paths to and from the aclk register file are
synchronous paths of one clk period.

.. list-table::
   :header-rows: 1
   :widths: 28 6 16 50

   * - port
     - dir
     - kind
     - function
   * - clk
     - in
     - clock
     - gated decoder clock
   * - rst_n
     - in
     - reset
     - domain reset from the power sequencer, active low, changes on a clk
       edge
   * - in_valid, in_ready, in_data[47:0], in_last
     - in, out
     - stream
     - as the top ports, in_ready through its clamp
   * - out_valid, out_ready, out_data[47:0], out_last, out_status[4:0]
     - out, in
     - stream
     - as the top ports, outputs through their clamps
   * - cfg_iter_limit[3:0]
     - in
     - aclk level
     - CONTROL[3:0], latched when a frame is taken, 0 as 10
   * - cfg_port_enable
     - in
     - clk level
     - the input port may open. High only while on with isolation released.
       It passes a flop in the decoder, so in_ready follows it one clk cycle
       later.
   * - cfg_drain
     - in
     - clk level
     - power-down requested
   * - cfg_flush
     - in
     - clk level
     - drain timeout, drop everything held
   * - bist_start
     - in
     - aclk request
     - level held until bist_done or bist_refused. The decoder acts on its
       rising edge only, against a history flop that resets to 1.
   * - sts_busy
     - out
     - level
     - a beat, frame or output held, a BIST request being checked or BIST
       running, a status pulse pending, or a drop or flush settling (three
       cycles)
   * - sts_stream_wait
     - out
     - level
     - during a drain, blocked on in_valid, in a discard run, or blocked on
       out_ready
   * - sts_frame_done
     - out
     - pulse
     - one per frame handed to the serializer
   * - sts_converged, sts_iterations[3:0]
     - out
     - level
     - result of the last frame handed over, changes two clk edges before
       sts_frame_done rises and holds until the next frame's
   * - sts_drop_length
     - out
     - pulse
     - one per wrong-length frame
   * - sts_drop_power
     - out
     - pulse
     - one per frame dropped by the drain or the flush
   * - bist_busy, bist_done, bist_fail, bist_refused
     - out
     - level
     - done and refused are set by completion or refusal. All three clear on
       the next rising edge of bist_start.
   * - scan_en, test_mode, scan_in[15:0], scan_out[15:0]
     - in, out
     - test
     - 16 chains on clk. scan_out is tied to 0 in the RTL and the chains are
       stitched in the flow.

A pulse is high for two clk cycles with at least two low cycles before the next
pulse of its kind, so aclk sees it once. On the first clk edge at which the
decoder sees bist_start high with its history flop low, it clears bist_done,
bist_fail and bist_refused and closes the input port. It raises bist_busy or
bist_refused within four clk cycles.
