=============================
Lawsonite-LDPC design review
=============================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each worked concrete cases through it (area and pin
counts against the floorplan, timing budgets across levels and corners, the
clock and power plans, and the design's own hazards) and reported only faults
shown by a failing case. A second review of the fixed plan added SR-1 to SR-5.
Every fix below is in doc/specification.rst or doc/interface.rst, and no
requirement was eased.

The last column names the test or run that covers each case, not its result.
Results are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - The backward sweep fed each edge its own message. With slot 3 certain
       of a value and slots 0 to 2 uniform, slot 3 got that value back with
       certainty.
     - high
     - R(i) = F(i) B(i), and T(i) enters B only after R(i) is formed.
     - model test model/test_model.py (this case), bench run ``converge``
   * - DR-2
     - With out_ready low for 1,000 cycles, the next frame's first
       variable-node phase overwrote the output buffer at about 780 cycles,
       so one frame's beats mixed two frames.
     - high
     - Decisions and status are copied into a serializer at frame end, only
       after the previous out_last is accepted.
     - bench run ``backpressure`` (out_ready low 2,000 cycles across
       back-to-back frames, every frame checked)
   * - DR-3
     - Input stopped after 100 of 180 beats (pwr_req or rst_n alone). After
       power-up every later frame was 80 beats out of step.
     - high
     - A drain accepts to the in_last of the frame in progress. in_last is
       checked against 180 beats, wrong lengths are dropped and counted, and
       beats are discarded to the next in_last.
     - bench runs ``framing`` (early, late and missing in_last), ``power``
       (power-down mid-frame), ``resets`` (rst_n mid-frame)
   * - DR-4
     - The power sequencer had no safe reset state. rst_n pulsed in eclipse
       either dropped isolation onto an unpowered domain or never powered up
       after chip power-on.
     - high
     - Reset into off, act on levels, synchronizers reset to pwr_req 1 and
       pwr_good 0.
     - decoder-off four-state simulation with rst_n pulsed while off
       (``make decoder-off``), bench run ``power`` (power-on with pwr_req
       low)
   * - DR-5
     - pwr_req at output beat 7 of 15 with out_ready held low. pwr_ack never
       rose.
     - high
     - The wait is bounded by PD_TIMEOUT (4096 at reset), then the rest is
       dropped and the timeout status set. SR-1 extends it.
     - bench run ``stall``
   * - DR-6
     - pwr_ack had a 6.7 ns output budget on a 6.666 ns clock, -0.234 ns
       before any logic and about -0.8 ns with the flop and port buffer.
     - high
     - pwr_ack is an asynchronous level that the chip synchronizes, bounded
       by a maximum delay with a written reason.
     - sign-off timing at every mode and corner,
       ``signoff run signoff/lawsonite_ldpc.toml``
   * - DR-7
     - Check-node bands near 81% (3.15 mm2 of cells in about 3.9 mm2) while
       the east region held 0.2 mm2 in 1.2 mm2.
     - high
     - Bands run to ldpc_core's east edge, halos are 40 um on pin sides and
       10 um back to back, and the output buffer and BIST sit at tier 1's east
       end.
     - ``scripts/check_floorplan.py`` (utilization), the placement's band
       densities in runs/r03-first-placement.rst
   * - DR-8
     - With ldpc_core's insertion delay L behind the clock gate, out_* slack
       was about 1.5 - 1.05 L ns at slow, negative above 1.4 ns. The same
       offset was a hold miss from the aclk register file into ldpc_core at
       fast.
     - high
     - L is held to 1.5 ns at slow and published, and the top's clk and aclk
       sinks are delayed by the gate delay plus L. Release 1.3 raises the
       limit to 1.9 ns (RG-4 below).
     - flat timing across both levels at slow and fast
       (``make flat-timing``), sign-off timing of out_* at the top
   * - DR-9
     - BIST could start while decoding (broken bank access, frame overwritten)
       or while off (clamped fail flags read as a pass).
     - medium
     - Start only when on and idle, input closed during BIST, refusals
       flagged, done set by the completion. SR-5 moves the decision into
       ldpc_core.
     - bench run ``bist`` (start mid-frame and while off), BIST gate-level
       simulation (``make bist-netlist``)
   * - DR-10
     - aresetn alone mid-frame changed the limit from 3 to 10 at an arbitrary
       time, and a clk flop could capture 1011 (11 iterations). The mirror
       case put metastable status into irq.
     - medium
     - The limit is latched at frame start and clamped to 1 to 10. The reset
       rule of this fix was replaced by SR-4.
     - bench run ``resets`` (each reset alone mid-traffic with a changing
       limit, and an access in the first cycle after each reset)
   * - DR-11
     - At P = 2 a unit holds 360 forward products in 256 words.
     - medium
     - Sweeps in segments of at most 64 checks when P is below 3.
     - None needed. Only P = 3 is built, and a change of P gets its own
       review.
   * - DR-12
     - The port measurement of an iteration included the initial pass,
       (254 + 7,800) / 10 = 805 cycles against 780.
     - medium
     - Measure the latency difference between limits 10 and 1, divided by 9,
       and list the fixed overhead apart.
     - bench run ``workload`` (FIGURE iteration_cycles), the throughput goal
       in sign-off
   * - DR-13
     - The macros need about 0.98 ns (DIN) and 0.76 ns (ADDR) hold at slow
       and 0.35 ns at fast, so about 1,040 functional and 2,400 BIST inputs
       missed by 0.25 to 0.65 ns.
     - medium
     - SRAM clock pins are clocked about 0.6 ns ahead of their registers.
       Remaining misses are repaired and counted in the cell figure. On the
       r08 layout the lead is 0.40 to 0.50 ns at slow (0.17 to 0.27 ns at
       fast). Setup and hold at the macro pins pass at both corners: hold
       into the SRAMs +0.176 ns at slow and +0.095 ns at fast, the read path
       from the SRAMs +0.571 ns at slow (``make sram-timing``, r08). The
       lead does not avoid the repair: 707 of the 4,848 SRAM inputs were
       driven by hold delay cells. Release 1.3 derives the lead that each
       SRAM group needs from the macros' hold and the shortest paths into
       them (r14, flow/ldpc_core/sram_lead.tcl), rebuilds the SRAM tree and
       delays the register tree until every SRAM meets it at slow and fast:
       1.19 to 1.49 ns at slow, 0.46 to 0.70 ns at fast, 25 SRAM inputs on
       delay cells (r15). Closed.
     - sign-off hold at slow and fast on the macro pins,
       ``signoff run signoff/ldpc_core.toml``; ``make sram-timing``, which
       judges each SRAM's lead against its window and the delayed inputs
       against 70
   * - DR-14
     - Two lanes share each row block, so a syndrome accumulator can take two
       updates in one cycle.
     - low
     - The accumulators take two updates a cycle.
     - bench run ``converge``
   * - DR-15
     - The iteration table had no margin.
     - low
     - The forward sweep reads slots 0 to 2 only, 720 of 780 cycles.
     - bench run ``workload``
   * - DR-16
     - A one-cycle aclk pulse is seen twice by clk.
     - low
     - aclk commands to clk logic are levels (the BIST request, SR-3).
     - bench runs ``bist`` and ``resets``, sign-off clock-domain crossing
       check
   * - DR-17
     - A stale pwr_good after pwr_ack could release isolation onto a
       collapsing supply.
     - low
     - doc/integration.rst binds the chip's power controller.
     - None in the block, which cannot tell a stale pwr_good from a good one.
   * - DR-18
     - Metal5 runs east-west, so VDD and signals cannot cross a strip
       north-south.
     - low
     - VDD goes up the columns on TopMetal1, and signals between tiers pass
       the strip ends.
     - ``scripts/check_floorplan.py`` (layers), sign-off routing
   * - DR-19
     - An input macro and its halo fill the west region's width.
     - low
     - The lanes and sequencer are placed above and below the input macros.
     - ``scripts/check_floorplan.py``, the placement record
       runs/r03-first-placement.rst
   * - DR-20
     - Sign-off's utilization at the top counts ldpc_core as one macro.
     - low
     - The 63% target is measured over both levels by the project's own
       script.
     - ``scripts/check_floorplan.py`` (utilization)
   * - SR-1
     - Power-down hung when a stream partner stalled, because the timeout
       covered only the last wait (frame A in the serializer with out_ready
       low and frame B stalled before hand-over, or a demodulator that stops
       at beat 100).
     - high
     - The power sequencer counts every cycle in which the drain is blocked
       on the demodulator or the consumer (sts_stream_wait). On expiry the
       decoder flushes and counts every frame held.
     - bench run ``stall``
   * - SR-2
     - The ECO and its frozen check start from a base that make rebuilds. A
       rebuild that differs from the signed-off release 1.5 (another tool
       version, a nondeterministic step) would pass every check while the
       metal fits a base that was never built.
     - high
     - The cells of each level's final DEF (name, master, place,
       orientation) are hashed at release 1.5, and make base-check holds the
       rebuilt base to those fingerprints (mk/eco.mk) before the ECO stage
       may start. The frozen sources stay in rtl/ and tb/, and the ECO's
       changes are patches on copies.
     - make base-check and its negative control make
       base-fingerprint-fault, and make masks (the KLayout comparison of
       the base and ECO GDS), which must show no base layer changed
   * - SR-3
     - A toggle-style BIST command started BIST by itself after a power cycle
       or a reset of one domain.
     - medium
     - bist_start is a level request held until answered. ldpc_core acts on
       its rising edge only (history flop resets to 1), and the register file
       withdraws it whenever the decoder is off or in reset.
     - bench run ``bist``
   * - SR-4
     - Resetting the capture flop asynchronously only moved the hazard one
       flop further. With aresetn alone mid-frame the captured limit changed
       inside the state flops' setup window.
     - medium
     - Each reset is synchronized in its own domain. Flops that feed the
       other domain and the isolation control take a synchronous reset, and
       capture flops take only their own domain's reset. Clocks run during
       reset.
     - bench run ``resets``, sign-off timing of the ``cfg_*`` and ``sts_*``
       paths as synchronous paths
   * - SR-5
     - BIST could start after a frame's first beats were accepted and
       overwrite them.
     - medium
     - ldpc_core closes the input port first, then starts BIST only if no
       beat or frame is held anywhere. Otherwise it reopens the port and
       refuses.
     - bench run ``bist``

Release 1.2 ECO review
----------------------

The targets and files named in this table are those of release 1.2, which
commit 7a73afd holds. Release 1.3 folds the change into the sources, so the
uncorrected test runs in the bench of every RTL and netlist run, and the
saturation bench runs as a unit bench (``tests/unit/top/saturation.sh``, with
its negative control ``make unit-saturation-fault``).

The ECO that adds UNCORRECTED (doc/eco.rst) was reviewed by a reviewer with no
part in the change, who had the specification's requirements, the interface
document, the ECO plan, the patches, the script and the ECO'd netlist of the
first trial layout. The reviewer drove the patched RTL, the ECO'd netlist and
the released netlist with one bench in Icarus (1,260 reads, including every
word address, aliases through address bits [11:10] and [1:0], reads on the
edge of an increment, 65,540 frames to saturation, rst_n, aresetn, test mode
and an unknown power-up state) and found no difference between the RTL and
the gates. A copy of the netlist with the count enable taken from converged_q
instead of its inverse gave 155 failures on that bench. The rows below are
what the review found, and what the bench writer listed as weaknesses (ER-6,
ER-7).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - case
     - severity
     - fix or reason for none
     - covered by
   * - ER-1
     - The sign-off configuration split the planned cells as 51 for the
       counter and 27 for the read path; the script adds 55 and 23.
     - low (document)
     - Counts corrected in signoff/lawsonite_ldpc_eco.toml and doc/eco.rst,
       which now also count the copied clock branch (99 cells).
     - the ECO stage's report ``functional_eco.rpt``, cells by kind (r11)
   * - ER-2
     - The final netlist holds 106 new cells, not the 98 planned: the flow's
       ECO stage buffered four nets over the fanout limit, and existing
       cells (the SCE pins of seven flops among them) now take these nets
       through a buffer. The plan did not say so.
     - low (document)
     - doc/eco.rst describes the ECO stage's repair. The bounds hold (107
       cells added of 131, 203 nets rerouted of 300, r11).
     - sign-off frozen and goals (r11), equivalence of the ECO'd netlist
       with the patched RTL (``make equiv-lawsonite_ldpc_eco``)
   * - ER-3
     - The documents describe revision 1, while ``make`` builds release 1.1,
       whose benches expect CAPABILITY 0x4C4400A3 and an unmapped 0x024.
       After 91 failed frames 0x024 reads 0x5B on revision 1 and 0 on
       release 1.1.
     - low (document)
     - The register table and CAPABILITY note say which revision holds each
       field. The frozen benches stay the tests of release 1.1, and the
       patched bench is the test of revision 1.
     - bench runs of ``tb/run.sh`` (1.1) and ``make eco-bench`` (1.2)
   * - ER-4
     - The counting rule was worded three ways: "frames decoded without
       converging" in the table, power drops alone as losses in the note,
       and power drop, supply loss and rst_n in the specification. A frame
       whose frame-done pulse is cut off by a supply loss or rst_n is lost
       without a count.
     - low
     - One wording in all three places: frames handed to the serializer
       with converged = 0, and a frame lost before the hand-over, or whose
       pulse is cut off, is not counted, as in FRAMES. No design change.
     - bench run ``uncorrected`` (power-down, flush and rst_n cases)
   * - ER-5
     - In the first trial the two clock leaves hung on a branch 170 um away,
       and aclk skew grew from 0.263 to 0.372 ns at slow (uncorrected_q[15]
       at 1.849 ns against frames_q[30] at 1.511 ns). Scan hold from
       scan_in[17] into the first new flop was not checked.
     - medium
     - The new flops get a copied branch beside the one it copies, and each
       leaf sits at the centre of its flops: aclk registers span 1.620 to
       1.655 ns at slow (r11). The root net carries one more inverter, so
       aclk is 0.02 ns later against the block at slow.
     - flat timing on the ECO'd netlist in every mode, scan_shift included
       (``make eco-flat-timing``), sign-off slack of the ECO configuration
   * - ER-6
     - Under sustained failure the count saturates in about 0.4 s at an
       iteration limit of 1, and only aresetn clears it, which also resets
       CONTROL, PD_TIMEOUT and IRQ_ENABLE.
     - low
     - None: the specification asks for a saturating count that only
       aresetn clears, like DROPS. Software reads it more often than it can
       saturate.
     - saturation bench ``tests/eco/uncorrected_saturation_tb.sv`` (from
       0xFFFD, the aligned reset clears), bench run ``uncorrected``
       (aresetn clears)
   * - ER-7
     - FRAMES and UNCORRECTED are separate reads, and FRAMES wraps, so their
       difference is not a snapshot.
     - low
     - None; the interface document says so.
     - not tested

Release 1.3 clock-gating review
-------------------------------

The clock-gating plan (the specification's clock gating section and the gated
RTL of 8508888) was reviewed by a reviewer with no part in it, who had the
requirements, the plan, the released RTL and a gated layout. The reviewer ran
the released and the gated RTL side by side with every output, bank,
partial-product memory and decision write port compared in every cycle: the
nine tests of the bench in two states (191,000 cycles) and from an
unknown state in four, and random stress of 12 seeds of 300,000 to 400,000
cycles with power cycles in either phase and with a frame held in the
serializer, resets at any cycle, drains, flushes, port-enable drops,
back-pressure, short and long frames, and BIST started or refused. No run
showed a difference, and two planted enable faults gave hundreds of
thousands of them. On the gated netlist all 16 chains of ldpc_core shifted
with no wrong bit and every gate's test enable traced to scan_en, one gate
forced closed broke the chains, a gate-level run from an unknown state decoded
and reported no unknown control output, and every gate's enable met its
clock-gating checks (setup 2.41 ns at slow, hold 0.41 ns at fast). Scan
capture, ATPG and chains through the top were not checked by the review. The
rows below are what the review and the layout trials found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - case
     - severity
     - fix or reason for none
     - covered by
   * - RG-1
     - The clock gating section said the insertion delay stays within
       1.5 ns, while the clock latency section holds it to 1.9 ns and the
       gated views publish 1.75 ns mean and 2.00 ns latest at slow.
     - low (document)
     - The gating section now refers to L of the clock latency section.
     - views insertion delay against 1.9 ns (make all, views log)
   * - RG-2
     - done_q in the variable-node enable, and gap_active and issue_backward
       in the check-node enables, can each be removed with no difference at
       any output: the windows are longer than the loads need, never short.
     - low
     - None. They keep the gates open one cycle a phase and over the gap,
       about 1% of the gated flops' clock power, and a mutant that drops one
       of them changes nothing the bench can see.
     - ``make activity``, which holds each enable to its window in every
       workload cycle and fails a wrong enable
   * - RG-3
     - A syndrome that skips its second-half ring updates still passes the
       workload test of the bench, since the frames there run to the
       iteration limit either way (found by the activity probe).
     - low (test)
     - The probe counts the ring updates of every phase and fails on this
       fault (4,740 timing errors). Every bench run but workload catches it
       too: their conv and clean frames then run to the limit, so out_status
       (and STATUS or UNCORRECTED in four runs) differs on the first of them,
       while the decisions stay right (r21). The bench stays as it is.
     - ``make syndrome-fault`` (the clean RTL passes all twelve runs, the
       fault fails eleven, converge and the three bist_fault runs among
       them; r21, r24) and ``make activity``.
   * - RG-4
     - The tree builder puts each gate at the leaf level of the tree from
       clk and pads the ungated registers to the gated branches: a gate adds
       about 0.3 ns at slow, and L rose from 1.17 to 1.83 ns, past DR-8's
       1.5 ns. Building the trees apart, moving the gates to the clock pin
       and copying them down to clusters of 32 flops were no better (r15).
     - medium
     - L is held to 1.9 ns at slow (clock latency section). The top
       balances against it, and its port slacks, flat timing and the
       levels' balance are signed off on the new L.
     - sign-off slack and port skew at the top, ``make flat-timing``,
       ``make clock-balance`` (r15)
   * - RG-5
     - Chains stitched by place alone crossed between the branches of
       different gates thousands of times, and 2,098 hold cells went onto
       shift paths in the first gated trial (T1 of r15).
     - medium
     - The flops of each branch are stitched together (scan_stitch.tcl),
       and the hold cells after routing fell to 316.
     - ``make scan-shift``, sign-off hold in scan_shift mode

Release 1.4, the 6.0 ns grade
-----------------------------

The 6.0 ns trial on release 1.3.2's RTL (r26) failed no class that the RTL
had to answer: the SRAM reads met with the clock lead, the paths into the
SRAMs within it, the check-node datapath after the ECO stage, and the port,
BIST-compare and hold misses closed in the layout and in the split of the
port budgets (r27). The pipeline, the port registers and the memories'
timing in cycles are unchanged, so release 1.4 has no architecture change to
review and no finding of its own. The rows above whose figures depend on the
period are covered at both grades: DR-8 and RG-4 by the sign-off of the top
and ``make flat-timing`` and ``make clock-balance`` with ``CHECK_GRADE=6ns``
as well, DR-13 by ``make sram-timing`` at both grades against the lead
windows of the 6.0 ns grade (flow/ldpc_core/sram_lead.tcl), each in r28
and in the release run r29.

Release 1.5 spare cells and release 1.5.1 ECO
---------------------------------------------

The spare-cell plan and the ECO plan (doc/specification.rst, spare cells, and
doc/eco.rst, release 1.5.1) were reviewed before the layout was built by a
reviewer with no part in them, who had only the requirements, the
specification and the plans. The rows are the findings, with the fix taken
into the plans and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - SR-1
     - The plan reset IRQ_ENABLE[5] on rst_n. The interface keeps every
       register over rst_n alone and clears it on aresetn, so a write of 0x20
       followed by rst_n would read 0x00.
     - high
     - Bit 5 is reset as bits 0 to 4 are: the register file's load of
       IRQ_ENABLE also fires in the aligned reset of aresetn and loads
       w_data_q[5] ANDed with srst_n. Its RESET_B is held high.
     - the bench's IRQ tests (rst_n alone, aresetn, power-down) on the RTL
       and on the ECO's netlist in gatesim, and the equivalence check of
       release 1.5.1
   * - SR-2
     - The ECO and its frozen check start from a base rebuilt by make base. A
       rebuild that differs from the signed-off release 1.5 (another tool
       version, a nondeterministic step) would pass every check while the
       metal fits a base that was never built.
     - high
     - The cells of each level's final DEF (name, master, place, orientation)
       are hashed at release 1.5 and the hash is kept with the release 1.5
       commit in mk/base.mk. make base fails when the rebuild differs.
     - make base and its negative control, and the KLayout comparison of the
       release 1.5 and 1.5.1 GDS, which must show no base layer changed
   * - SR-3
     - Unclocked spare flops with RESET_B high are unknown for the whole of a
       four-state simulation, so the top's always-on spares would break the
       decoder-off check and gatesim's starts.
     - high
     - The spare flops' RESET_B is tied low with their other inputs, so they
       hold 0. An ECO ties a used flop's RESET_B again.
     - gatesim of release 1.5 (both levels), make decoder-off
   * - SR-4
     - The plan gave ldpc_core about 301,000 um2 of standard cells. Its
       function cells take about 1,865,000 um2, so the 2% bound is about
       37,300 um2, and the plan did not show the area goal of 1,934,000 um2
       still held.
     - medium
     - The bound is taken from the measured function-cell area, and check-
       floorplan and check-layout report each level's spare count, area and
       share against it. The sign-off goal on ldpc_core's cell area stands.
     - make check-layout (spares rule) and its negative control make check-
       spares-fault, sign-off goals
   * - SR-5
     - The top's clusters left almost nothing over for change b built from
       fresh decodes (both flops, both NOR4, both A21O, and ANDs and ORs
       mapped) and nothing for hold repair.
     - medium
     - The ECO reuses the register file's existing write strobe, IRQ_ENABLE
       load and read decodes, found by query and checked on bit 4. The top's
       cluster gains an OR2, a second delay cell and an antenna diode (1.75%
       of the top's cells). The ECO stage lists the spares it took.
     - the metal ECO stage's report, sign-off hold at the top
   * - SR-6
     - Distances were straight lines, while wires run on the grid and no
       signal crosses a strip. Tier bands' east ends and the output buffer
       were up to 700 um of routing from a cluster.
     - medium
     - Every band has a cluster every 380 um along its centre line from its
       check-node control to its east end, and the west region nine, so no
       cell of a band is more than about 340 um of routing from a cluster: 30
       clusters in ldpc_core.
     - the cluster sites in the floorplan, the distances that the ECO stage
       prints for each spare it takes; no script bounds the worst distance of
       every cell
   * - SR-7
     - The 0.5 ns allowance assumed slack that the touched paths may lack.
       cfg_iter_limit into limit_q leaves about 0.4 ns inside the port budget
       at 6.0 ns.
     - medium
     - The ECO stage reports the worst setup and hold through every new cell,
       and must meet the sign-off margins there. Change a uses one A21O
       behind a NOR2 or an inverter on each raised bit, since a first trial
       with a NOR4 ahead of an OR read -0.365 ns.
     - the ECO stage's report, sign-off slack and electrical at both grades
   * - SR-8
     - IRQ_STATUS[5]'s set term might differ from UNCORRECTED's count event
       across a reset release or at saturation.
     - medium
     - No change. Both are taken from frame_q and converged_q in the same
       branch of the aligned reset, and bit 5 must keep setting when
       UNCORRECTED saturates, so set is frame_q and not converged_q.
     - the equivalence check of the ECO's netlist against the changed RTL,
       the bench's IRQ tests
   * - SR-9
     - Used spares keep their ``spare_`` names, so the new flops have no RTL
       names to match in the equivalence check.
     - medium
     - No map is written: sign-off's equivalence matches renamed registers by
       function.
     - the equivalence check of both levels in release 1.5.1
   * - SR-10
     - The scan join of the new flops was not specified: scan enable, the
       scan-in order and the shift hold of the new head.
     - medium
     - Chain 17 takes the two flops at its head: scan_in[17] reaches
       IRQ_STATUS[5]'s SCD, its Q IRQ_ENABLE[5]'s, and that Q the old head's.
       Both SCE pins take a copy of the old head's scan-enable net with room
       for two loads.
     - make check-layout (chain 17 traced, 2 flops longer), make scan-shift
       on the ECO's netlist, sign-off hold in scan_shift
   * - SR-11
     - The new flops' clock leaf was not fixed. A leaf on the wrong node of
       the always-on tree clocks them up to L early, and a new leaf below an
       inverting leaf would clock them on the falling edge.
     - medium
     - They take an existing aclk leaf of the register file with room for
       both, the leaf of IRQ_STATUS[4]: no new clock cell.
     - sign-off clocks and hold, make clock-balance
   * - SR-12
     - Moving every load of cfg[1] after the NOR4 reads it would move the
       NOR4's own input and close a loop.
     - medium
     - The loads are listed before any spare is joined, and only they move.
     - sign-off structure (loops) and equivalence of ldpc_core
   * - SR-13
     - The specification and the interface still described revision 1, a zero
       limit of 1 and five interrupt bits.
     - medium
     - Both documents state the changes, their resets and the first access
       after each reset with the RTL change.
     - the bench written from them, on the RTL and the ECO's netlists
   * - SR-14
     - Decoding word 0 from ar_addr_q[9:0] is wrong if that register holds
       byte addresses.
     - low
     - No change: ar_addr_q takes s_axi_araddr[11:2], the word address, so
       word 0 is ar_addr_q = 0. Stated in doc/eco.rst.
     - the bench's reads of CAPABILITY and its aliases
   * - SR-15
     - No diode can be added after the base, the router may reroute
       neighbours, and no bound on nets_rerouted was given.
     - medium
     - Each cluster holds an sg13g2_antennanp. The ECO sign-off bounds
       nets_rerouted by a goal derived from the nets that each change
       touches.
     - sign-off antenna and goals of release 1.5.1
