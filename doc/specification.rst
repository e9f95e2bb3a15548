============================
Lawsonite-LDPC specification
============================

Lawsonite-LDPC is the burst decoder in the uplink demodulator of a regenerative
satellite payload. It decodes a rate-1/2 quasi-cyclic LDPC code over GF(16) by
belief propagation, with the check-node update done in the Fourier domain. It
runs at 150 MHz, or at 166.7 MHz in the 6.0 ns grade of release 1.4, in IHP
SG13G2 with three check-node units (P = 3), about 108,000
placed cells and 17 SRAMs. The decoder and all its SRAMs sit on a switched
supply (VDD_DEC) that the chip turns off in eclipse. A small always-on part on
VDD keeps the register interface, the power sequencer and the output clamps
alive.

The ports, registers and everything they show are specified in
doc/interface.rst. Figures marked provisional are set from trial synthesis and
placement, and the outline is set from the measured placed area at RTL freeze.


Code
====

The code has 360 symbols of 4 bits, 180 checks and 720 edges. Every symbol is
in two checks and every check covers four symbols. Symbols are elements of
GF(16) built on x^4 + x + 1 (0x13) with alpha = 2. A symbol value is written
a = a3 a2 a1 a0, where a_b is bit b.

The parity-check matrix H is a 3 x 6 array of 60 x 60 circulants. Row block r
uses four column blocks, and the slot of an edge within its check is the
position of its column block in the row's list:

=========  ======  ======  ======  ======
row block  slot 0  slot 1  slot 2  slot 3
=========  ======  ======  ======  ======
0          0       1       4       5
1          0       1       2       3
2          2       3       4       5
=========  ======  ======  ======  ======

Check j (0 to 59) of row block r connects, in column block c, the symbol
k = (j + S[r][c]) mod 60, whose global index is v = 60c + k. The edge
coefficient is h = alpha^((E[r][c] + j) mod 15).

=========  =====  =====  =====  =====  =====  =====
shift S    c = 0  c = 1  c = 2  c = 3  c = 4  c = 5
=========  =====  =====  =====  =====  =====  =====
r = 0      20     29                   37     59
r = 1      29     23     19     15
r = 2                    50     11     44     49
=========  =====  =====  =====  =====  =====  =====

============  =====  =====  =====  =====  =====  =====
exponent E    c = 0  c = 1  c = 2  c = 3  c = 4  c = 5
============  =====  =====  =====  =====  =====  =====
r = 0         3      1                    9      4
r = 1         8      7      14     5
r = 2                       11     7      4      9
============  =====  =====  =====  =====  =====  =====

Column blocks 0, 2 and 4 hold the information symbols, numbered
n = 60 (c / 2) + k. Blocks 1, 3 and 5 hold the parity symbols. Two properties
follow from the tables:

* The graph has no 4-cycle. The column pairs (0, 1), (2, 3) and (4, 5) each
  share two row blocks r1 and r2, and
  S[r1][c1] - S[r1][c2] + S[r2][c2] - S[r2][c1] mod 60 is 45, 25 and 43 for
  them, never 0.
* The parity part (blocks 1, 3 and 5) has rank 180 over GF(16), so the parity
  symbols are fixed by the information symbols.

The RTL keeps the tables as localparams in rtl/ldpc_code.vh. The model keeps a
separate copy, compares it with that header and checks both properties.


Number formats
==============

The model and the RTL are bit-exact, including tables, rounding,
normalization and saturation. The log unit is 0.25 nat.

==========================  ===========================================  ========
quantity                    format                                       width
==========================  ===========================================  ========
channel LLR lambda          ln(P(bit = 0) / P(bit = 1)), two's           6
                            complement, -32 to 31
symbol cost C(a)            unsigned, 0 to 128                           16 x 8
edge message L(a)           unsigned log value, 0 for the likeliest      16 x 6
                            value, saturating at 63, bits [6a+5:6a]
probability p(a)            unsigned, 0 to 255                           16 x 8
transform word P(k)         signed, P(0) in 255 to 4080                  16 x 13
partial product X(k)        signed, one shift normalization for the      16 x 8
                            word, bits [8k+7:8k]
unnormalized product        signed, -16256 to 16384, before N            16 x 16
check output r(b)           signed, -1856 to 2047                        16 x 12
log value LG(x)             unsigned, 0 to 241                           8
==========================  ===========================================  ========

The message widths follow the quantization used for the partly parallel
decoder in *Research on a class of LDPC codes and its FPGA implementation*
(Chongqing University master's thesis), chapter 3, quantization of the channel
and extrinsic information. The tables below are this design's.


Arithmetic
==========

Variable node
-------------

Each symbol gets a cost for each of its 16 values from its four channel LLRs::

    C(a) = sum over b of ( a_b ? max(lambda_b, 0) : max(-lambda_b, 0) )

A symbol with edges A and B, carrying check messages mA and mB (both 0 in the
initial pass), sends on each edge the other edge's message added to its cost,
normalized to a minimum of 0 and saturated::

    VA(a) = C(a) + mB(a)      out_A(a) = min(63, VA(a) - min over a of VA)
    VB(a) = C(a) + mA(a)      out_B(a) = min(63, VB(a) - min over a of VB)
    post(a) = C(a) + mA(a) + mB(a)

The hard decision x is the value of least post(a), the lowest such value on a
tie.

Check node
----------

Each edge of a check goes through these steps.

1. Probability p(a) = EXP[L(a)], with EXP[L] = floor(255 exp(-L/4) + 0.5).
2. Permutation by the edge coefficient, p'(h a) = p(a).
3. Walsh-Hadamard transform, P(k) = sum over b of (-1)^popcount(k & b) p'(b).
   P(0) lies in 255 to 4080, and no entry is larger in magnitude.
4. Normalization, T = N(P).
5. Forward and backward products (below), giving R(i) for slot i.
6. Inverse transform r(b) = sum over k of (-1)^popcount(k & b) R(k), then the
   clamp r'(b) = max(r(b), 1). The floor is 1, not 0, because with 0 a
   rounding error of the 8-bit products becomes a certain veto (L = 63), and
   the model then needs about 3 dB more for the same convergence.
7. Inverse permutation, q(a) = r'(h a).
8. Logs. With qmax = max over a of q(a), which is at least 64, the message is
   L(a) = min(63, (LG(qmax) - LG(q(a)) + 4) >> 3).
   It is written back over the same edge address.

===========  ===  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  =======
L            0    1    2    3    4   5   6   7   8   9   10  11  12  13  14  15  16  17  18  19  20  21  22  23  24  25 to 63
EXP[L]       255  199  155  120  94  73  57  44  35  27  21  16  13  10  8   6   5   4   3   2   2   1   1   1   1   0
===========  ===  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  =======

N(x) normalizes a 16-entry word whose entry x(0) is positive. With
s = max(0, msb(x(0)) - 6), where msb is the index of the leading one,
y(k) = x(k) >>> s (arithmetic shift, rounding toward minus infinity), saturated
to -128 to 127. y(0) then lies in 64 to 127. The saturation matters only in
products. The floor shift can give -(y(0) + 1), so an entry can exceed x(0),
and (-128) x (-128) = 16384 against x(0) = 127 x 127 would otherwise give 128.

The product X (.) Y multiplies entry by entry (8 x 8 signed) and then applies
N. ONE has 64 in every entry, and N(ONE (.) X) = X exactly. For the slots
i = 0 to 3 of a check:

* Forward, F(0) = ONE (not stored), F(1) = T(0), F(2) = N(T(0) (.) T(1)) and
  F(3) = N(F(2) (.) T(2)).
* Backward, B(3) = ONE. For i = 3, 2, 1, 0 in turn, R(i) = N(F(i) (.) B(i)),
  and then B(i-1) = N(B(i) (.) T(i)).

T(i) enters the backward product only after R(i) is formed, so no edge gets its
own message back.

LG(x) for x >= 1 is 22 e + MT[m], where e = msb(x) and m is the four bits just
below the leading one, left-aligned with zeros when e < 4
(m = ((x << 4) >> e) & 15). MT[m] = floor(32 ln(1 + m/16) + 0.5):

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
m      0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
MT[m]  0   2   4   5   7   9   10  12  13  14  16  17  18  19  20  21
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Decoding
--------

A frame starts with an initial variable-node pass (mA = mB = 0) that writes
all 720 edges and forms the decisions and the syndrome. The syndrome of check
(r, j) is the sum over its four edges of h x_v. When all 180 are zero, the
frame is done, converged, with 0 iterations. Otherwise iterations
it = 1, 2 and so on each run one check-node phase and one variable-node phase,
which gives new decisions and a new syndrome. A zero syndrome ends the frame as
converged with count it, also in the iteration that reaches the limit. Reaching
the limit ends it as not converged with count equal to the limit.

The limit is latched from cfg_iter_limit when the frame is taken for decoding
and clamped to 1 to 10: 0 selects the iteration maximum of 10, and 11 to 15
become 10 (register map revision 2; in revision 1 and before, 0 became 1).
The output frame carries the decisions of the 180 information symbols and the
status {converged, count}.


Schedule
========

Edge banks
----------

Edge bank r holds row block r in three RM_IHPSG13_2P_256x32 macros side by
side (96 bits, macro m holds bits [32m+31:32m]). The edge of slot i in check j
is at address 64 i + j, so 240 of the 256 words are used. Port A reads and port
B writes. CNU u owns bank u in the check-node phase, and the shuffle owns all
three banks in the variable-node phase.

Check-node phase
----------------

Each CNU sweeps its 60 checks in pairs (j = 2p and 2p + 1), one edge a cycle,
so that each two-stage product recurrence has two cycles.

* Forward sweep, per pair (2p, 0) (2p+1, 0) (2p, 1) (2p+1, 1) (2p, 2) (2p+1, 2),
  180 cycles. F(i) for i = 1 to 3 is written to the unit's partial-product
  memory (two RM_IHPSG13_1P_256x64 macros, 128 bits) at address 64 (i - 1) + j.
* The partial-product memory is single-port, so the backward sweep starts only
  after the last forward write has landed.
* Backward sweep, per pair (2p, 3) (2p+1, 3) (2p, 2) (2p+1, 2) (2p, 1) (2p+1, 1)
  (2p, 0) (2p+1, 0), 240 cycles. It reads F(i) for i >= 1, forms R(i), and
  writes the new message to bank u at 64 i + j.

The design is sized for P = 3. With P below 3 a unit would serve more than 64
checks, and it would sweep in segments of at most 64 checks (256 stored
products), with units that share a bank using it at different times. No such
variant is built.

Variable-node phase
-------------------

Lane l (0 to 2) serves column blocks 2l and 2l + 1, block 2l first, k = 0 to 59,
one edge a cycle, 240 cycles. Its banks are l and (l + 1) mod 3. The first edge
of a symbol is read from bank l in an even cycle and the second from bank
(l + 1) mod 3 in the next cycle. In phase p lane l therefore uses bank
(l + p) mod 3, so the three lanes always use three different banks, and the
writes follow one fixed latency later in the same rotation. Each bank sees one
read (port A) and one write (port B) a cycle. For symbol (c, k) in bank r, the
slot i is the index of c in row r's list and j = (k - S[r][c]) mod 60.

The channel LLRs come from the decoding half of the input buffer, word v >> 1,
half v & 1 (24 bits). The lanes share one read a cycle (latency 2). Each lane
needs one word every four cycles, because symbols 2t and 2t + 1 share word t.
Two lanes update each row block, so a syndrome accumulator can take two updates
in one cycle.

Iteration budget
----------------

The requirement is 2160 / P + 60 cycles an iteration, 780 at P = 3.

================================================  ======
part                                              cycles
================================================  ======
forward sweep                                     180
forward drain, bank read to product write         12
backward sweep                                    240
backward drain, bank read to bank write           28
variable-node phase                               240
variable-node drain and syndrome decision         14
phase changes                                     6
total (budget 780, margin 60)                     720
================================================  ======

The drains and phase changes are upper bounds for the RTL. P = 4 cannot meet
2160/4 + 60 = 600 cycles, because the variable-node phase alone needs 240
cycles with three two-port banks.

Each frame adds a fixed overhead outside the iterations, the initial pass of
240 + 14 = 254 cycles and the hand-over to the serializer. At the limit of 10 a
frame holds the decoder for about 254 + 7,200 cycles. The testbench measures an
iteration from the ports as the difference in latency (last input beat accepted
to first output beat, decoder idle) between limits 10 and 1 on a frame that does
not converge, divided by 9. It prints FIGURE iteration_cycles, and FIGURE
check_units from CAPABILITY.


Units and memories
==================

=======================  =========  ========================================  ===================================
unit                     level      function                                  memories
=======================  =========  ========================================  ===================================
input buffer             ldpc_core  ping-pong pair, framing check             2 x RM_IHPSG13_1P_256x48_c2_bm_bist
variable-node lanes (3)  ldpc_core  cost, extrinsic sums, posterior,          none
                                    decision
shuffle                  ldpc_core  lanes to and from all banks, 96 bits      none
                                    each way, registered at both ends
edge banks (3)           ldpc_core  240 edges each                            9 x RM_IHPSG13_2P_256x32_c2_bm_bist
check-node units (3)     ldpc_core  Fourier-domain update                     2 x RM_IHPSG13_1P_256x64_c2_bm_bist
                                                                              each
syndrome                 ldpc_core  180 GF(16) accumulators, zero test        none
output buffer            ldpc_core  720-bit decision register, 48-bit         none
                                    serializer
sequencer                ldpc_core  frame and phase control, drain, flush,    none
                                    BIST arbitration, status
memory BIST              ldpc_core  march test of all 17 macros               none
register file            top        AXI4-Lite slave, counters, status         none
power sequencer          top        decoder clock, isolation, domain reset,   none
                                    acknowledge
clamps                   top        one AND gate on VDD at each of the 86     none
                                    ldpc_core outputs
clock and reset          top        decoder clock gate, reset and             none
                                    power-control synchronizers
=======================  =========  ========================================  ===================================

SRAM wrappers
-------------

Each macro sits in a wrapper (rtl/ldpc_sram_2p_256x32.v, ldpc_sram_1p_256x48.v,
ldpc_sram_1p_256x64.v) that ties A_DLY and B_DLY to 1, the bit masks to all
ones and BIST_CLK to clk. Read data goes straight from DOUT into a register
beside the macro, because the macro's clock to data out is 5.3 ns at the slow
corner against a 6.666 ns period. Data is valid two cycles after the request.
The two-port banks read on port A and write on port B. Clock gates and
synchronizers sit behind wrappers too.

Modules of ldpc_core
--------------------

All modules take clk and an asynchronous active-low rst_n. Control between
them is by one-cycle pulses and levels.

====================  ==========================================================
module                contents and handshake
====================  ==========================================================
ldpc_edge_bank        three 2P macros, read latency 2
ldpc_cnu              one CNU with its partial-product memory, parameter UNIT
                      for its row block. start runs one check-node phase, done
                      pulses in the cycle after the last bank write.
ldpc_variable_nodes   three lanes, shuffle, channel reader and syndrome. start
                      with first_pass runs one phase, done pulses after the
                      last bank write and the syndrome decision, and
                      syndrome_zero holds from done to the next start.
ldpc_output_buffer    decision register and serializer. copy moves decisions
                      and status in when can_copy (serializer empty), flush
                      empties the serializer.
ldpc_input_buffer     ping-pong halves and framing. frame_ready, frame_take
                      and frame_release hand frames to the sequencer, abandon
                      drops held input.
ldpc_mbist            march controller and the broadcast BIST bus
ldpc_sequencer        frame and phase control, bank ownership, drain, flush,
                      BIST arbitration, status pulses
ldpc_core             the above, bank u taken by CNU u in the check-node phase
                      and by the lanes otherwise
====================  ==========================================================

Memory BIST
-----------

The BIST controller runs March C- (10 operations an address, solid zero and one
backgrounds) on all 17 macros at once through one broadcast bus, all of whose
signals come from its flops. Each wrapper compares the low bits of its own width
on the compare strobe and keeps a sticky fail flag. A run takes 2,560 bus
operations and ends within 3,000 clk cycles. The two-port macros are tested
through port A, with port B parked.

A BIST request reaches ldpc_core as the level bist_start from the register file.
The core acts only on its rising edge, detected against a history flop that
resets to 1, so a request held across a power cycle or a reset of either domain
never starts BIST by itself. The register file holds the request until the core
reports done or refused, and withdraws it whenever the decoder is off or in
reset.

On a rising edge the core first closes the input port and clears its BIST
flags (timing in doc/interface.rst). The port stays closed for three clk
cycles, the time a beat taken on the closing edge needs to be written. Then
the core checks the whole decoder and decides on the fourth edge after the
closing edge. If no beat, frame or output is held anywhere, no discard run goes on,
and the core sees cfg_port_enable high with cfg_drain and cfg_flush low, BIST
starts. Otherwise the port reopens and the request is refused. Because the port
closes before the check, a beat accepted on the same edge as the request is
seen by the check, and BIST cannot overwrite an accepted beat.

Sequencer rules
---------------

* A free decoder takes a complete frame on the clk edge after the one that
  accepts its last beat. A frame is taken for decoding only while cfg_drain is
  low. A frame taken on an edge before the first edge at which the core sees
  cfg_drain is decoded and output in full, unless the flush comes first.
* A decoded frame is copied into the serializer only when the previous frame's
  out_last has been accepted. Until then the decoder stalls.
* While cfg_flush is high, the frame in decoding runs to its end and is then
  dropped instead of copied.
* Each status event leaves as a separate two-cycle pulse, at least two cycles
  low between pulses of one kind. The core keeps a count of pending drop pulses
  (up to four frames can be held at a flush) and holds sts_busy high until they
  are sent. After a short frame's drop, in_ready stays low until that drop's
  pulse has been sent, so short frames back to back cannot outrun the count.
* sts_busy is a flop, high when a beat, frame or output is held anywhere, a
  BIST request is being checked or BIST runs, a status pulse is pending, or a
  drop of held frames or the rising edge of cfg_flush is settling (three
  cycles), even when nothing was held.
  Once the core has registered cfg_drain, in_ready is high only within a frame
  in progress, which the first term covers. In the clk cycle before the core
  registers cfg_drain the port can still take the first beat of a frame,
  which shows on sts_busy from the next edge; the drain's first eight cycles,
  in which the power sequencer ignores sts_busy, cover that beat.
* sts_stream_wait is a flop, high while cfg_drain is high and the drain is
  blocked on the demodulator or on the consumer. That is a frame in progress
  with in_valid low, any cycle of a discard run, or out_valid high with
  out_ready low. A discard run counts even while beats arrive, because a
  demodulator that never sends in_last would otherwise hold the drain open.
  It shows a cycle's condition on the next clk edge, and a change of cfg_drain
  two edges later.
* The iteration limit is latched from cfg_iter_limit on the clk edge that
  takes a frame for decoding, through the clamp limit_clamped: 0 gives 10,
  the iteration maximum (revision 2; 1 in revision 1 and before), 1 to 10 stay, and
  11 to 15 give 10. The frame keeps the latched limit to its end, whatever
  cfg_iter_limit does meanwhile, so a change of CONTROL in mid-traffic, to 0
  or to any other value, takes effect at the next frame taken. The latched
  limit is lost with the decoder's state at power-down, supply loss and
  rst_n, and the next frame latches cfg_iter_limit anew, which the register
  file has kept through them (0 still gives 10). aresetn sets cfg_iter_limit
  to 10 from the next aclk edge, and the frame in decoding keeps its own.

Register file
-------------

The register file sits in the top on aclk and holds every register of
doc/interface.rst. Revision 1 (release 1.2) adds a count of the frames that
fail to converge, so that software can follow the channel without reading
every frame's status. Revision 2 adds an interrupt on such a frame and the
iteration maximum at CONTROL = 0. The requirements of revision 1 are:

1. UNCORRECTED is a read-only register at byte address 0x024 (word 9). Bits
   [15:0] hold the count and bits [31:16] read 0.
2. The count goes up by one for every frame handed to the serializer with
   converged = 0. It takes the same captured frame-done event as FRAMES and
   STATUS[7], with the converged level captured on the same aclk edge, so all
   three show a frame within the same four aclk cycles of its pulse.
3. A frame dropped from the serializer by a flush after its hand-over stays
   counted, as in FRAMES. A frame lost before it reaches the serializer, to a
   power drop, a supply loss or rst_n, is not counted.
4. The count saturates at 0xFFFF.
5. The count survives power-down, supply loss and rst_n. Only aresetn clears
   it, through the register file's clock-aligned reset as for FRAMES, so the
   first read that the slave accepts after aresetn returns 0.
6. CAPABILITY[11:8] is the revision and reads 1, so CAPABILITY reads
   0x4C4401A3 in revision 1 (releases 1.2 to 1.5). The field reads 0 in
   releases 1.0 and 1.1.

Revision 2 is the register map of release 1.6. Its requirements are:

1. IRQ_STATUS[5], uncorrected frame, is set by the frame-done event of a
   frame handed to the serializer with converged = 0: the captured frame-done
   event and converged level that count UNCORRECTED, on the same aclk edge,
   so bit 5 is set with bit 0 and shows within four aclk cycles of the pulse.
   A converged frame does not set it.
2. Bit 5 follows the rules of UNCORRECTED for frames: a frame dropped from the
   serializer by a flush after its hand-over has set it, and a frame lost
   before the serializer, to a power drop, a supply loss or rst_n, or whose
   frame-done pulse is cut off by a supply loss or rst_n, does not.
3. Bit 5 is write-1-to-clear like bits 0 to 4: a write of 1 to bit 5 with
   wstrb[0] high clears it, a write with wstrb[0] low or a 0 in bit 5 keeps
   it, and an event on the edge of its clear keeps it set.
4. IRQ_ENABLE[5] masks bit 5 into irq. IRQ_ENABLE keeps bits [5:0], and irq
   follows IRQ_STATUS & IRQ_ENABLE one aclk cycle later.
5. Bit 5 and IRQ_ENABLE[5] survive power-down, supply loss and rst_n, and irq
   holds its level through them. aresetn clears both through the register
   file's clock-aligned reset, irq falls at once with it, and the first read
   that the slave accepts after aresetn returns 0 from both registers.
6. CONTROL[3:0] = 0 selects the iteration maximum of 10 in the decoder's
   clamp (Sequencer rules), in place of 1. Values 1 to 10 are unchanged, and
   11 to 15 still become 10. CONTROL reads 0 back as written, keeps it
   through power-down, supply loss and rst_n, and resets to 10 on aresetn.
7. CAPABILITY[11:8] reads 2, so CAPABILITY reads 0x4C4402A3.

Revision 2 changes one constant of the sequencer's clamp in ldpc_core, and in
the register file one status flop, one mask flop, their set, clear and read
terms and the CAPABILITY constant, so that it can be built as a metal-only ECO
on spare cells. No other logic changes.


Levels and power domains
========================

====================  ==============================  ======================  ==============
level                 contains                        supplies                sign-off name
====================  ==============================  ======================  ==============
ldpc_core             every decoder unit and all 17   VDD_DEC, VSS            ldpc_core
                      SRAMs
lawsonite_ldpc (top)  register file, power            VDD, VSS, VDD_DEC       lawsonite_ldpc
                      sequencer, clamps, clock gate,  (straps and taps only)
                      synchronizers, port buffers,
                      ldpc_core as a hardened block
====================  ==============================  ======================  ==============

The switched domain is a hardened partition, so each level has one
standard-cell supply. The UPF states both domains, VDD_DEC as a supply port
switched outside the block, and the isolation as the RTL clamps. Each clamp is
an AND gate on VDD that holds an ldpc_core output low while iso is high. The
decoder's inputs need no clamps.

Power sequencer
---------------

The power sequencer runs on clk in the always-on part and acts on the levels of
pwr_req and pwr_good after their two-flop synchronizers, which reset to
pwr_req = 1 and pwr_good = 0. It resets into off. Each step below is one clk
cycle after the one before.

=============  =====================================================================
sequence       steps
=============  =====================================================================
power-up       1. decoder clock on, domain reset held for 16 clk cycles
               2. domain reset released
               3. isolation released
               4. pwr_ack lowered, cfg_port_enable raised (decoder on)
power-down     1. decoder clock stopped, isolation asserted, cfg_port_enable
                  lowered (decoder off)
               2. domain reset asserted, cfg_drain and cfg_flush cleared
               3. pwr_ack raised
supply loss    as power-down, with the timeout status reported in step 1
=============  =====================================================================

=========  ====================================================================
state      behaviour
=========  ====================================================================
off        Power-up starts whenever pwr_req is low and pwr_good is high.
power-up   pwr_good low aborts it. The clock stops, the domain reset is asserted,
           isolation stays on (if step 3 has released it, it is asserted
           again on the next clk edge), pwr_ack stays high and nothing is
           reported.
           pwr_req high lets it finish, and the drain then starts at once.
on         pwr_req high starts the drain. pwr_good low starts supply loss.
drain      cfg_drain is high. The sequencer counts every cycle in which
           sts_stream_wait is high. On the edge that ends the counted cycle
           whose number reaches PD_TIMEOUT (the first one for a limit of 0)
           it raises cfg_flush and reports a timeout. The comparison uses the
           register's current value. When sts_busy is low it starts
           power-down, unless it is in the first eight cycles of the drain.
           Those samples can predate a beat or a BIST start that the core
           took just before it saw cfg_drain. pwr_req falling does not abort
           the drain. pwr_good low starts supply loss.
=========  ====================================================================

The count covers all cycles in which the drain is blocked on a stream partner,
not only the last wait, so a partner that stalls anywhere in the drain (a frame
in the serializer with out_ready low and another waiting for hand-over, or a
demodulator that stops mid-frame) ends in a flush. The flush drops and counts
every frame held, and the frame in decoding is bounded.

cfg_port_enable rises only after isolation has been released. Without it
ldpc_core could accept a beat behind the clamp during power-up, and the
demodulator's held first beat would be lost.

In test_mode the clock gate is forced on, isolation is off and the synchronized
resets follow rst_n and aresetn directly.


Clocks and resets
=================

======  =============  ===========================  ==================================
clock   source         period                       loads
======  =============  ===========================  ==================================
clk     port clk       6.666 ns, 40 ns in scan      power sequencer, synchronizers,
                       shift                        ldpc_core through the clock gate
aclk    port aclk      13.332 ns, 40 ns in scan     register file
                       shift
======  =============  ===========================  ==================================

The periods are those of the 150 MHz grade. The 6.0 ns grade runs clk at
6.0 ns and aclk at 12.0 ns, with the same shift clock; one layout serves
both, and the iteration takes the same cycles in each.

aclk is synchronous to clk, with its rising edges on every other rising edge of
clk. Every transfer between the two is timed as a synchronous path of one clk
period (6.666 ns, or 6.0 ns), which is the worst alignment in both directions. A clk event
for aclk logic is a two-cycle pulse or a level, and an aclk command to clk logic
is a level, never a one-cycle pulse, which clk would see twice.

==========================  =========  =========================================
signal                      direction  kind
==========================  =========  =========================================
cfg_iter_limit[3:0]         aclk->clk  level (CONTROL[3:0])
PD_TIMEOUT[15:0]            aclk->clk  level, compared with the drain count
bist_start                  aclk->clk  request level, held until done or
                                       refused
decoder on                  clk->aclk  level, high from cfg_port_enable rising
                                       to isolation
timeout event               clk->aclk  two-cycle pulse, on a flush or supply
                                       loss
sts_* and bist_* levels     clk->aclk  levels (through the clamps)
sts_frame_done,             clk->aclk  two-cycle pulses, at least two low
sts_drop_length,                       cycles between pulses of one kind
sts_drop_power
==========================  =========  =========================================

Resets
------

rst_n resets the clk domain and, through the power sequencer, the decoder.
aresetn resets the aclk domain. Each passes a two-flop synchronizer in its
domain (asynchronous assertion, synchronous release), giving rst_sync_n and
arst_sync_n. The rules are:

* In the top, the flops on both sides of a crossing (the ``cfg_*`` levels,
  bist_start and the status capture flops of the register file on aclk, the
  decoder-on and timeout-event flops on clk) and the power sequencer's
  isolation, domain-reset, clock-enable and pwr_ack flops take a synchronous
  reset from their own domain's synchronized signal. Their outputs then change
  only on their clock edge, so the paths stay synchronous. The decoder's
  flops, ``sts_*`` included, take the domain reset, which itself changes only
  on a clk edge.
* Capture flops take only their own domain's reset. An asynchronous reset on
  the capture flop would only move the hazard one flop further on, because the
  captured value would still change inside the next flop's setup window.
* All other flops have asynchronous active-low resets where a reset is needed.
  Datapath registers may have none.
* Clocks must run during reset (see doc/integration.rst), because the
  synchronous resets need clock edges.
* The register file's event history flops reset to 1, so a level that was
  already high across aresetn is not taken as a new event.

Clock latency
-------------

ldpc_core's clock insertion delay L, the mean latency of its registers, is
published in its timing views. The top delays its always-on clk and aclk sinks
by the clock gate's delay plus L, so that the always-on registers and
ldpc_core's registers see one clock. Without this, the out_* budget and the
hold checks from the register file into ldpc_core absorb the whole latency.

With the sinks balanced, L no longer enters the paths between the levels.
It still delays every register of the chip against the clk pin, so the top's
output budgets lose about 1.05 L, and its inputs need about L of hold at the
fast corner, which the top's hold repair provides. L is held to 1.9 ns at
slow. Releases 1.0 to 1.2 held it to 1.5 ns (DR-8) and published 1.17 ns.
The clock gates of the next section put a gate and a level of the tree in
front of every gated register, and the tree builder balances the ungated
registers against them, so L rose to 1.83 ns at slow and 0.85 ns at fast in
release 1.3. The register tree is also delayed at its root until every SRAM
meets its lead below. In release 1.4's layout, with three root delay
buffers, L is 1.908 ns at slow and 0.875 ns at fast (r28), 0.008 ns over the
limit at slow, which stays open.

Inside ldpc_core each SRAM clock pin is clocked ahead of its registers, which
adds the same to the read path's slack and covers the macros' input hold of
up to 1.03 ns at the slow corner. The lead that each group of SRAMs needs,
derived from the macros' hold, the shortest paths into them and, at slow, the
reads, and the most that the paths into them allow, are listed in
flow/ldpc_core/sram_lead.tcl, which the tree stage and the SRAM timing check
both read. The one layout is built to the 6.0 ns grade's windows, which hold
at 150 MHz with 0.666 ns more on every path. At 6.0 ns the SRAMs'
clock-to-output of 5.15 to 5.57 ns at slow leaves a read into its register
short without the lead, and the edge banks' reads need up to 0.93 ns of it;
the inputs of the product memories and the input buffer allow 2.2 and 2.9 ns
(``make sram-windows``, r26).

=================================  ==================  ==================  =========
SRAMs                              least lead at slow  least lead at fast  most lead
=================================  ==================  ==================  =========
input buffer (256x48)              0.85 ns             0.45 ns             2.80 ns
partial-product memories (256x64)  0.90 ns             0.45 ns             2.20 ns
edge banks (2P 256x32)             0.95 ns             0.35 ns             1.50 ns
=================================  ==================  ==================  =========

Until release 1.4 the windows were those of 150 MHz: 0.55 ns least at slow
for the edge banks, and 3.00 ns most for the other two groups.

Clock gating
------------

Most of ldpc_core's power goes into its clock. Its datapath stages have no
valid bits and no enables of their own, so without gates they load on every
cycle, although each of them carries a used value only during its phase of
the schedule. The check-node datapath idles through every variable-node
phase, its output half also through every forward sweep, and the variable
nodes idle through every check-node phase. ldpc_core therefore stops the
clock of each such register group whenever nothing that it loads can be used.
The gates are instances of ldpc_clock_gate, on the kit's test-enabled latch
cell, and stand in the RTL. Synthesis infers no further gates. The enable
registers that remain are few, or have one enable for every four bits (the
decision register), where a gate of their own would cost more than it saves.

=================================  ===============================  =======================================
gate                               register groups                  enable
=================================  ===============================  =======================================
g_row[u].u_cnu.u_sweep_gate        transform, running product       a sweep tag is issued or in flight
g_row[u].u_cnu.u_output_gate       output product, inverse          a backward tag is issued or in flight
u_variable_nodes.g_lane[l]         lane l                           start, busy or done of the phase
.u_lane_gate
u_variable_nodes.u_shuffle_gate    shuffle                          start, busy or done of the phase
u_variable_nodes.u_syndrome_gate   syndrome                         start, busy or done of the phase
u_output_buffer.u_decision_gate    decision register                dec_wr_en
u_output_buffer.u_serial_gate      serializer and frame status      take, or a frame held (full)
=================================  ===============================  =======================================

The check-node unit's control tags every edge from its bank read request to
its write (valid_forward up to the partial-product write, valid_backward up to
the bank write). Every datapath register loads its stage of a tagged edge in
the cycle in which that tag is at the stage before it, so an enable that is
the OR of the issue flags, the gap between the sweeps and every tag bit covers
each load. The running product's recurrence starts each sweep from ONE
(load_one and running_one), so nothing that it held across a stopped clock is
read again. The output product and the inverse feed only the bank write,
which the backward tags alone enable.

The variable-node phase takes a fixed 254 cycles from its start pulse, and
every register of the lanes, the shuffle and the syndrome loads only between
the start pulse and done. Its enable is the OR of start, busy and done, one
cycle longer than needed. The syndrome's zero flag is read by the sequencer at
done and keeps its value while the clock is stopped. The bank enables that
the shuffle drives are low when the phase ends, so the banks see no access
from a stopped variable-node side.

The decision register loads only with dec_wr_en, and the serializer only on a
take or on a beat of a held frame. The serializer's gate opens for the whole
held frame and not for each beat, because out_ready arrives 3.9 ns into the
cycle (its port budget in ldpc_core), too late for the gate.

Every gate's test enable is scan_en, so every gate is open in scan shift and
every chain shifts through the gated groups. Scan capture (scan_en low) runs
the gates on their functional enables. All gated registers stay on clk and in
ldpc_core's one domain. The enables come from registers that reset to their
idle values, so every gate is closed from the first cycle after rst_n until
the first start. A power-down stops clk at the top's gate, which closes every
gate below it as well, and the domain reset brings every enable to its idle
value before the clock runs again. BIST works only on the SRAMs and their
wrappers, whose registers are not gated.

The gates stay where placement puts them, among the registers that they
drive. The tree builder takes each gate's clock pin as a sink at the leaf
level of the tree from clk, builds a tree of its own below the gate, and
balances the ungated registers against the gated branches, so the gate and
one level of the tree are added in front of every register. The enable is
timed at the gate's clock pin as a clock-gating setup and hold check, at the
slow and fast corners. Each enable is the OR of registered control bits and
reaches its gate 2.5 to 4.4 ns into the cycle at slow. The insertion delay
that results is the L of the clock latency section, and the top balances its
registers against it as before. The scan chains are stitched with the flops
of each gate's branch together, so that a shift path crosses between
branches only where a chain passes from one group to the next.

Modes
-----

============  ==========================================================
mode          what runs
============  ==========================================================
func          everything at the functional clocks
decoder_off   always-on logic only, decoder clock stopped, isolation on
scan_shift    every chain shifting at 25 MHz, scan_en and test_mode high
============  ==========================================================

The top is signed off in all three modes and ldpc_core in func and scan_shift.
Scan chains stay within one domain and one clock. ldpc_core has 16 chains on
clk, the top one on clk and one on aclk.


Floorplan
=========

The outline was set at RTL freeze (r07) from the measured placed area of both
levels, 3,442,439 um2: 63% utilization with the keep-out gives a die of at
most 5,590,000 um2 at 1.6:1 (1.59 to 1.61). The floorplan below meets it from
run r08. Coordinates are in um from the southwest corner of the level they
describe.

Top level
---------

* The die is 2989.44 x 1867.32 um (1.601:1, 5,582,257 um2). ldpc_core
  (2908.80 x 1806.42 um) sits at (40.32, 60.90), so the always-on logic has a
  60.90 um strip along the south edge (the least over 60 um that keeps the die
  a whole number of rows) and 40.32 um columns along the west and east edges.
  The register file, power sequencer and clock gate are placed in the south
  strip next to their pins, the in_ready clamp in the west column and the
  out_* clamps in the east column.
* VDD runs up both columns on TopMetal1 from the south strip to feed the edge
  clamps.
* The northeast keep-out, 350 x 350 um from the die corner, holds no cell and
  no Metal1 to Metal5 in either level. ldpc_core carries it as a placement
  blockage and a Metal1 to Metal5 obstruction (x from 2599.1, y from 1456.4 in
  ldpc_core).
* Signals use Metal1 to Metal5 and the grids Metal5 to TopMetal2. Pin sides and
  layers are listed in doc/integration.rst.

ldpc_core
---------

ldpc_core is three tiers, one for each CNU, tier 0 in the south. A tier has
its partial-product strip at the bottom (two 784 um macros, pins up,
orientation FS), its bank strip at the top (three 703 um macros, pins down,
orientation N) and the unit's logic in a band between them. The 128-bit
product paths and the unit's bank paths stay inside the tier. A bank strip
backs onto the partial-product strip of the tier above, so no strip faces
another strip's pins.

The width is set by the row that holds the most: the input macro pair in the
southwest (596.48 um from x = 4.8), a column of about 20 um that carries tier
0's nets from the west region past the pair, and a bank strip (2,148.5 um with
its two 20 um gaps) from x = 640 to 2788.5. The 120 um left east of the bank
strips is open band, not a column of its own, so every tier's band runs to the
east edge (tier 2's stops at the keep-out).

The output buffer decides the rest. It holds 720 decision and 720 serializer
flops, and out_ready enables every serializer flop within the 2.266 ns that
the port budget leaves inside ldpc_core, so it must stand beside the out_*
pins on the east edge. Its inputs from the variable nodes are narrow (a write
enable, an 8-bit index, a 4-bit value and the copy handshake, 22 nets at the
floorplan), so it can be far from the west region. We tried two places for it
on the same outline:

=================================  ===================  ===================
figure                             west region (A)      east end of tier 1
                                                        (B, built)
=================================  ===================  ===================
placed setup, slow                 -0.296 ns            met
worst path at placement            out_ready to the     none
                                   serializer, 1.06 ns
                                   of it in 2.2 mm of
                                   wire
routed setup / hold (flow)         +0.084 / +0.084 ns   +0.295 / +0.074 ns
cells after routing                114,372              112,810
insertion delay, slow (view)       1.361 ns             1.437 ns
routed wire length                 6,414,276 um         6,348,179 um
=================================  ===================  ===================

We build B. Tier 1 is 40 um taller than the other two (639.62 um against
579.62 um) so that its band holds both the check-node unit and a 470 x 455 um
region at its east end for the output buffer, below tier 1's bank strip and
next to the out_* pins. At global placement the regions fill to 57.5% (tier
0), 68.0% (tier 1), 63.5% (tier 2), 62.7% (output buffer) and 53.2% (west).

====  ==================  ==================  ===============
tier  product strip y     bank strip y        strips x
====  ==================  ==================  ===============
0     3.8 to 122.6        440.2 to 577.1      639.8 to 2788.5
1     587.2 to 705.9      1078.6 to 1215.5    639.8 to 2788.5
2     1225.6 to 1344.3    1661.9 to 1798.9    440.2 to 2588.9
====  ==================  ==================  ===============

* The macros of a strip stand 20 um apart. The product strips run from
  x = 639.8 to 2228.8. Tier 2's bank strip starts at x = 440.2 so that it
  ends 10 um clear of the keep-out.
* Every cell belongs to a region while global placement runs: tier u holds
  check-node unit u and its bank logic over the tier's whole height, the west
  region (x below 640) holds the variable nodes, input buffer, sequencer and
  BIST, and the output region holds the output buffer. Nets with loads in
  several regions get a buffer at each region's west end, so no tree joins
  loads across a strip. About 220 nets join the west region to each tier.
* The two input macros stand in the southwest corner (x = 4.8, y = 3.8 and
  242.3), pins facing each other across a 120 um gap.
* Metal1 to Metal4 are blocked over all macros and Metal5 runs east-west, so no
  signal crosses a strip north-south. Signals between tiers pass the strip ends.
  Metal5 over the strips carries the macro grid straps.

Spare cells
-----------

From release 1.5 both levels carry spare cells in their base layers, so that a
functional fix after tapeout can be made in the metal and via layers alone.
Every spare is named with the prefix ``spare_`` (``spare_cNN_KIND_I`` for
cell I of cluster NN), so that queries, the layout checks and sign-off's
frozen check find them.

We took the kinds from the fixes that a block like this takes after tapeout.
Release 1.2's ECO added a 16-bit register to the register file: 16 scan flops
with reset, XOR and AND gates for the increment, A21O and NAND or NOR gates for
the read path and address decode, a MUX2 for the reset selection, a clock
inverter and clock buffers for a new leaf, and tie cells. A fix in ldpc_core's
sequencer or status logic needs a few flops of state, a compare or decode and
the gates that join it to existing nets. A metal-only ECO also closes its own
timing with what is there, so each cluster holds buffers of two drives, an
inverter, a hold delay cell, a clock cell of the kind that drives its level's
tree leaves and an antenna diode for a long new route.

=====================  ====================  ====================
cell                   ldpc_core cluster     top cluster
=====================  ====================  ====================
sg13g2_sdfrbpq_1       2                     1
sg13g2_xor2_1          1
sg13g2_and2_1          2                     2
sg13g2_and3_1                                1
sg13g2_and4_1                                1
sg13g2_or2_1           1                     2
sg13g2_a21o_1          1                     1
sg13g2_mux2_1          1                     1
sg13g2_nand2_1         2                     1
sg13g2_nor2_1          2                     2
sg13g2_nor4_1          1                     1
sg13g2_inv_1           1                     2
sg13g2_inv_2           1 (clock leaf)
sg13g2_buf_2           1                     1 (also clock leaf)
sg13g2_buf_4           1
sg13g2_dlygate4sd3_1   1                     2
sg13g2_antennanp       1                     1
sg13g2_tielo           6                     6
sg13g2_tiehi           1                     1
cells                  26                    27
=====================  ====================  ====================

The top's cluster trades the XOR, the larger buffer and the second flop for
AND3, AND4, a second OR2, inverter and delay cell, since the top's fixes are
register-file fixes, whose address decodes take wide gates, and its
always-on strip is short of room. Each level's clusters are alike. The counts
follow from the spacing below and, at the top, from the 2% bound. The top has
about 34,200 um2 of function cells, so two clusters (52 cells, 599 um2, 1.75%)
are all that fit. ldpc_core has about 1,865,000 um2, so its bound of
37,300 um2 is far above what the spacing asks: its 30 clusters take 780 cells
and 10,451 um2 (0.56%), and its cell area stays under its goal of
1,934,000 um2. The figures are check-layout's on the release 1.5 layout. The top's two clusters hold 2 flops and
32 logic gates. That serves a fix of one or two register bits with their
write decode, read path and interrupt, where the fix reuses the existing
decodes, and not one of release 1.2's size.

A cluster fills two abutting rows eastward from its origin, around fixed cells
and blockages. Every input is on the cluster's own tie-low cells, at most
eight loads a tie as the cells' fanout limit of 8 allows, and every output is
open. The flops' RESET_B is tied low like the rest, so their outputs are 0 in
four-state simulation rather than unknown. The tie-high has no load; an ECO
takes it for an input that its mapping holds high. The cells are placed and
fixed before global placement, so the design places around them, and the
flops are not clocked, so the scan chains leave them out until an ECO joins
them. Each cluster sits in its own level's domain (VDD_DEC in ldpc_core,
VDD in the top's always-on strip).

Spacing
~~~~~~~

A fix through a spare adds the wire to the cluster and back. At the slow
corner a drive-1 gate costs about 0.72 ps/um of wire (its drive resistance of
about 6 kOhm on 0.173 fF/um), and with its own gate delay in the path it
leaves the slew limit of 1.0 ns at about 350 um. We allow an ECO path 0.5 ns
of such wire at 6.0 ns, since its gates take about as much again and the
grade keeps 0.10 ns of setup margin. With both legs at drive 1 that is 350 um
of routed length from the cell to its cluster (1.44 ps/um for the two legs).
Longer legs take the cluster's buf_4 (about 0.2 ps/um).

Distances are routed lengths: no signal crosses a strip north-south, so a
cluster serves its own band, and within a band the routed length is the
Manhattan distance.

* ldpc_core's tier bands have clusters every 380 um on their centre lines
  (y = 281, 892 and 1503), from x = 760 (680 in tier 1) at each check-node
  control to x = 2700 at the east end (2500, y = 1420, in tier 2, clear of
  the keep-out). No cell of a band is more than about 190 um east or west and
  150 um north or south of a cluster.
* The west region (x below 640, y above the input macros) has nine
  clusters, at x = 160 and 480 and y = 450, 780, 1110 and 1440, and one at
  (220, 1720) beside tier 2's bank strip.
* Three clusters stand at the sequencer and the register-file ports (the
  south edge at x = 611 to 630), at (500, 156), (600, 196) and (660, 170),
  in the gap between the input macros and at the west end of tier 0's band.
* The top's two stand in the always-on strip at (1060, 22), inside the
  register file's span (x = 805 to 1348), and at (1380, 22), between it and
  the power sequencer (x = 1433 to 1560).

Budgets
=======

SRAM area
---------

=========================  ================  ==========  =====  ==========
macro                      size (um)         area (um2)  count  total (mm2)
=========================  ================  ==========  =====  ==========
RM_IHPSG13_2P_256x32       702.83 x 136.97   96,267      9      0.866
RM_IHPSG13_1P_256x64       784.48 x 118.78   93,181      6      0.559
RM_IHPSG13_1P_256x48       596.48 x 118.78   70,850      2      0.142
total                                                    17     1.567
=========================  ================  ==========  =====  ==========

The requirements estimate 4.6 mm2 placed with 1.2 mm2 of SRAM. The measured
macros are 0.37 mm2 larger, so we expect 3.40 + 1.57 = 4.97 mm2 placed.

Outline (provisional)
---------------------

Utilization is the placed cells and macros of both levels over the core less
the keep-out, 63% at the start.

====================================  ==============================
quantity                              value
====================================  ==============================
placed area                           4.97 mm2
core less keep-out, 4.97 / 0.63       7.88 mm2
keep-out                              0.12 mm2
core                                  8.01 mm2
outline at 1.6:1                      3.58 x 2.24 mm
ldpc_core (less strip and columns)    3.50 x 2.18 mm, 7.52 mm2 less
                                      keep-out
ldpc_core utilization                 65% (1.57 mm2 macros and
                                      3.32 mm2 cells)
====================================  ==============================

The project's floorplan check measures utilization over both levels. Sign-off
at the top counts ldpc_core as one macro, so its figure there is not this one.

IR drop
-------

The limit is 2% per rail at 1.25 times peak power, which is 1.6% at peak
because static drop scales with current. The drops of the two levels add on
VDD_DEC and on VSS, so the limit is split between them. Sign-off judges each
level's rails against its share at peak (signoff/ldpc_core.limits.toml and
signoff/lawsonite_ldpc.limits.toml), and the IR maps (``make ir-maps``) judge
the shares at 1.25 times peak.

============================================  =======  =========  ==============
share                                         at peak  at 1.20 V  at 1.25 x peak
============================================  =======  =========  ==============
ldpc_core, pins to cells (VDD_DEC, VSS)       0.4%     4.8 mV     0.5%
top, taps to ldpc_core's pins (VDD_DEC, VSS)  1.2%     14.4 mV    1.5%
top, VDD (always-on only)                     1.2%     14.4 mV    1.5%
both levels (VDD_DEC, VSS)                    1.6%     19.2 mV    2.0%
============================================  =======  =========  ==============

The IR workload decodes low-SNR frames at the iteration limit with the input
stream full and register traffic running, so both rails are at their peak.

The split follows the measured drops. ldpc_core's own drop at peak is 0.10%
on both rails (1.2 mV on VDD_DEC, 1.22 mV on VSS, sign-off r08), so its 0.4%
leaves four times its measured drop.

The top's sign-off grid analysis reads 0.833% on VDD_DEC and 0.811% on VSS
at peak (r08). It draws the block's whole current, 224 mA at peak, at one
node in the block's centre (u_core at 1493.34, 948.37 on VDD_DEC). The top's
straps must then carry all of it to the middle of the block, while the real
current leaves them at 59 VDD_DEC and 58 VSS pins spread over the block's
2.9 mm width, so the figure overstates the top's drop. Sign-off still judges
this figure, so the top's share must hold it, and 1.2% leaves 0.37 points.
The maps' own grid analysis with the block on one node reads 1.37% on VDD_DEC
at 1.25 times peak (r09 and r12), which is 1.10% at peak.

The block-feed mesh of the IR maps draws the current at each pin where the
block's own sign-off grid analysis takes it off the pin (ir/VDD_DEC.current.csv
and ir/VSS.current.csv in ldpc_core's sign-off folder). The pin currents at
peak, from ldpc_core's sign-off folder of the release run r12 (equal to
r09's), were read by that run's IR maps:

===============================  ========================  ========================
pins (x in ldpc_core)            VDD_DEC                   VSS
===============================  ========================  ========================
west edge, below 150 um          3 pins, 1.79 to 3.34 mA   3 pins, 1.19 to 2.78 mA
west region, 150 to 630 um       10 pins, 0.05 to 6.00 mA  10 pins, 3.57 to 5.61 mA
tiers, 630 to 2,770 um           43 pins, 3.54 to 4.40 mA  43 pins, 3.42 to 4.51 mA
east edge, above 2,770 um        3 pins, 1.35 to 2.65 mA   2 pins, 2.04 to 2.57 mA
all pins                         59 pins, 224.113 mA       58 pins, 224.113 mA
===============================  ========================  ========================

Both sums equal the block's 268.9 mW at 1.2 V. The 0.05 mA pin is a 133 um
stub at x = 624.8 um. On these currents the top reads 0.49% at 1.25 times
peak on both rails (5.91 mV on VDD_DEC, 5.90 mV on VSS), which is 0.39% at
peak, on the tops of both release 1.1 and release 1.2 (r12).

The two levels together stay within the limit on either model of the top:

=================================  =========  ===============  ===========  =====
sum                                ldpc_core  top              both levels  limit
=================================  =========  ===============  ===========  =====
VDD_DEC at peak, sign-off (r08)    0.10%      0.83%, one node  0.93%        1.6%
VSS at peak, sign-off (r08)        0.10%      0.81%, one node  0.91%        1.6%
VDD_DEC at 1.25 x peak, own (r12)  0.15%      0.49%, mesh      0.64%        2.0%
=================================  =========  ===============  ===========  =====

The IR maps do not solve ldpc_core's VSS grid, so VSS over both levels at
1.25 times peak rests on sign-off's block figure.

In release 1.3 the clock gates bring ldpc_core to 182.9 mW at peak (r17), so
its pins carry 152.4 mA on each rail, 0.071 to 3.657 mA a pin on VDD_DEC and
0.555 to 3.609 mA on VSS (IR maps of r18). Sign-off reads 0.10% on both of
ldpc_core's rails, and 0.57% on VDD_DEC and 0.55% on VSS at the top with the
block on one node, 0.66% on VDD_DEC over both levels (r17). At 1.25 times
peak the top reads 0.33% on the block-feed mesh on both rails (3.92 mV on
VDD_DEC, 3.93 mV on VSS), and VDD_DEC over both levels 0.46% (r18).

Port budgets
------------

The internal budget is the period less the 0.2 ns setup uncertainty and the
external delay. The stream paths that cross ldpc_core's boundary are split
between the levels, and ldpc_core's constraints take the external delay plus
the top's share, referred to a clock that carries L as latency. The top's
share is 0.3 ns on an input, for its port buffer and wire, and 0.6 ns on an
output, for the isolation clamp, the port buffer and wire. The 6.0 ns trial
measured 0.12 to 0.17 ns on the inputs and 0.45 ns on out_data (r26); until
release 1.4 every stream took 0.6 ns, which left out_ready 0.07 ns short in
ldpc_core at 6.0 ns. The external delays and the shares are absolute, so
ldpc_core's own budgets are the same at both grades, and its internal
budgets are 0.666 ns shorter at 6.0 ns.

At 150 MHz (6.666 ns):

=============================  ===========  ========  ==========  =========  =========
path                           clock        external  internal    top share  ldpc_core
=============================  ===========  ========  ==========  =========  =========
in_valid, in_data, in_last     clk          2.7 ns    3.766 ns    0.3 ns     3.466 ns
in_ready                       clk          2.7 ns    3.766 ns    0.6 ns     3.166 ns
out_ready                      clk          3.6 ns    2.866 ns    0.3 ns     2.566 ns
out_valid, out_data, out_last  clk          3.6 ns    2.866 ns    0.6 ns     2.266 ns
s_axi_*, irq (south)           aclk         6.7 ns    6.432 ns    all        none
cfg_* and bist_start           aclk to clk  none      6.466 ns    3.0 ns     3.466 ns
sts_* and bist_* outputs       clk to aclk  none      6.466 ns    3.0 ns     3.466 ns
pwr_req, pwr_good, pwr_ack     none         none      3.0 ns max  all        none
=============================  ===========  ========  ==========  =========  =========

At the 6.0 ns grade:

=============================  ===========  ========  ==========  =========  =========
path                           clock        external  internal    top share  ldpc_core
=============================  ===========  ========  ==========  =========  =========
in_valid, in_data, in_last     clk          2.7 ns    3.1 ns      0.3 ns     2.8 ns
in_ready                       clk          2.7 ns    3.1 ns      0.6 ns     2.5 ns
out_ready                      clk          3.6 ns    2.2 ns      0.3 ns     1.9 ns
out_valid, out_data, out_last  clk          3.6 ns    2.2 ns      0.6 ns     1.6 ns
s_axi_*, irq (south)           aclk         6.7 ns    5.1 ns      all        none
cfg_* and bist_start           aclk to clk  none      5.8 ns      3.0 ns     2.8 ns
sts_* and bist_* outputs       clk to aclk  none      5.8 ns      3.0 ns     2.8 ns
pwr_req, pwr_good, pwr_ack     none         none      3.0 ns max  all        none
=============================  ===========  ========  ==========  =========  =========

ldpc_core's constraints give the external delay and the top's share
together: 3.0 ns on in_valid, in_data and in_last, 3.3 ns on in_ready, 3.9 ns
on out_ready, 4.2 ns on out_valid, out_data, out_last and out_status, and
3.0 ns on the register-file and sequencer ports, at both grades. The s_axi_*
internal budget is that of aclk (13.332 and 12.0 ns) less the 0.2 ns
uncertainty and the 6.7 ns external delay on each side of a register.

pwr_ack has no output budget. A 6.7 ns budget on a 6.666 ns clock would leave
-0.234 ns before any logic, so the power-control ports are asynchronous levels
bounded by a 3.0 ns maximum delay between the port and the first or last flop.
Hold uses the 50 ps uncertainty at the fast corner.

Cells
-----

=====================  ==========  ================
level                  estimate    sign-off ceiling
=====================  ==========  ================
ldpc_core              105,500     211,000
top (always-on)        2,500       5,000
total placed           108,000
=====================  ==========  ================

The estimate includes scan flops and the hold-repair delay cells on about 1,000
functional SRAM inputs and the BIST inputs that the early SRAM clock does not
cover. At 3.40 mm2 the cells average about 31 um2. A design that lands off the
estimate corrects the outline, not the number of units, and no logic is added
to reach a size.
