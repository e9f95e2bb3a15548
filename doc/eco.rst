Functional ECOs
===============

Release 1.5.1 metal-only ECO
----------------------------

Release 1.5.1 makes two functional changes on release 1.5's routed layouts in
the metal and via layers alone, on the spare cells of both levels
(doc/specification.rst, spare cells):

* ldpc_core: CONTROL[3:0] = 0 selects the iteration maximum, 10, in place of
  1. Values 1 to 10 are unchanged, and 11 to 15 still clamp to 10.
* lawsonite_ldpc: IRQ_STATUS[5] is set on the frame-done event of a frame
  handed to the serializer with converged = 0, the event that counts
  UNCORRECTED, and is cleared by a write of 1. IRQ_ENABLE[5] masks it into
  irq. CAPABILITY[11:8] reads 2 (reset 0x4C4402A3).

Sources and base
~~~~~~~~~~~~~~~~

The changed RTL is on the main line in ``rtl/``, and its bench tests the
changes. Release 1.5's commit is named once, in ``mk/base.mk``. ``make base``
exports that commit from the repository's own history into
``build/base/source`` and builds its layouts there, in a build folder of its
own, so main rebuilds release 1.5's base from its checkout without frozen
copies or patches. main's synthesis of the changed RTL is the reference of
sign-off's equivalence check and is never laid out.

Gate-level change
~~~~~~~~~~~~~~~~~

Each level's change is a table of cells and their functions in its ECO
script. The nets that the new cells join are found by query through pins of
named registers and ports, and a name that is not found stops the stage.

ldpc_core. All loads of the port nets ``cfg_iter_limit[3:0]`` behind their
port buffers are in the cone of the sequencer's ``limit_q``. A zero detect on
the four nets forces bits 1 and 3 high, so the clamp sees 10 where it saw 0:

=================  ======================================================
cell               function
=================  ======================================================
nor4               ``zero = ~(cfg[0] | cfg[1] | cfg[2] | cfg[3])``
or2                ``cfg[1] | zero``, takes every load of ``cfg[1]``
or2 (or a21o)      ``cfg[3] | zero``, takes every load of ``cfg[3]``
=================  ======================================================

lawsonite_ldpc. The existing logic of IRQ_STATUS and IRQ_ENABLE bits 0 to 4
gives the write strobes, the aligned reset and the read decodes of both
words. They are taken from the cones of ``irq_status_q[0]``,
``irq_enable_q[0]``, ``live_q`` and ``r_data_q[0]``, and checked against
bit 4's cones. The new cells then add:

* ``irq_status_q[5]`` (spare flop): next state ``srst_n & (set | (q & ~clear))``
  with ``set = frame_q & ~converged_q`` and ``clear = write_irq_status &
  w_data_q[5]``.
* ``irq_enable_q[5]`` (spare flop, reset on ``rst_n`` like bits 0 to 4): a
  MUX2 that loads ``w_data_q[5]`` on ``write_irq_enable``.
* irq: the AND of the new bits joins the OR into ``irq_q``.
* read data bit 5: the new bits, each ANDed with its word's decode, are ORed
  into the read value of ``r_data_q[5]``.
* CAPABILITY: a decode of word 0 from ``ar_addr_q[9:0]`` clears bit 8 of the
  read value and sets bit 9.

About 20 gates, two flops and one clock cell. Where a cluster lacks a kind,
an equivalent is mapped (an AND3 or AND4 with inputs on the tie-high for an
AND2, an inverter and an AND2 for a NAND2).

Layout
~~~~~~

A scripted stage of each level (``flow/LEVEL/metal_eco.tcl``) runs on release
1.5's routed database:

#. Each new cell goes to the nearest free spare of its kind, nearest to the
   centre of the pins that it joins. Spares are free while their outputs are
   open.
#. Tie connections of the used spares are cut and the nets joined as the
   table says. New flops take the clock from an existing leaf with room under
   the fanout limit, or from a spare clock cell on a new leaf.
#. The wires of every touched net are removed, and incremental global routing
   and detailed routing on Metal1 to Metal5 join them again.
#. Timing is mended with spare buffers and delay cells alone.
#. The stage compares every instance's master, place and orientation with the
   base, fillers and tie cells included, and stops on any difference. A
   negative control moves one cell and must stop it.

New flops join their domain's scan chain at its head by metal, as in release
1.2, and the stage writes the updated chain report.

Sign-off
~~~~~~~~

At release 1.5.1 the four configurations judge the ECO's layouts, with
``[frozen]`` start at release 1.5's final database, keeping ``base_layers``,
``pins``, ``pin_order`` and ``outline`` (and the top's ``ports``). The equivalence
reference is the changed RTL's synthesis, and goals bound ``nets_rerouted``.
The own checks (decoder-off, netlist BIST, scan shift, IR, flat timing and
clock balance) run on the ECO's netlists.

Release 1.2 functional ECO
--------------------------

Release 1.2 adds the UNCORRECTED register and the revision field of
CAPABILITY (doc/interface.rst, Registers) to the released top of release 1.1
as a functional ECO. The top's netlist is frozen, so the new logic is built
from new cells on the released routed database, joined to the existing nets
by query. ldpc_core is not touched, and no start cell moves or is removed.

The scripts, patches and configuration of this ECO are kept at commit
7a73afd, since they left the main line in release 1.3.

Sources
~~~~~~~

The frozen RTL, bench and scripts stay as they are, and ``make`` still builds
release 1.1 from them. The change is held as patches, with one bench of its
own:

* ``eco/ldpc_regfile.patch`` adds ``uncorrected_q`` to ``ldpc_regfile`` and
  sets CAPABILITY to 0x4C4401A3.
* ``eco/lawsonite_ldpc_tb.patch`` adds the ``uncorrected`` test to the bench
  and the revision field to its register checks.
* ``eco/design.json`` lists the patched copies for sign-off.
* ``tests/eco/uncorrected_saturation_tb.sv`` tests the saturation of the
  patched ``ldpc_regfile`` alone. It deposits 0xFFFD into the counter, which
  sign-off does not allow in the main bench.

``make eco-rtl`` copies ``rtl/`` and the bench to ``build/eco`` and applies
the patches, which must apply without offset or fuzz. ``make eco-bench``
runs the patched bench and then the saturation bench in Verilator, and
``make eco-bench-fault`` plants two faults in the counter that these must
catch. ``make eco-synth`` synthesizes the patched RTL with the flow's script;
that netlist is the reference of sign-off's equiv check and is never laid
out.

Logic
~~~~~

The gates implement the patch exactly. The counter increments on the aclk
edge after ``frame_q`` when ``converged_q`` is 0 and the count is below
0xFFFF, and clears on the clock-aligned reset of the aclk domain, like
FRAMES. The read path ORs the new bits into the D input of the read data
register ``r_data_q``. The register loads while ``ar_full_q`` is high, and
both affected words read 0 in these bits before the ECO, so the OR adds the
new value without changing any other read.

.. list-table:: Added cells
   :header-rows: 1
   :widths: 22 8 70

   * - cell
     - count
     - function
   * - sg13g2_sdfrbpq_1
     - 16
     - ``uncorrected_q[15:0]``, scan flops with RESET_B tied high
   * - sg13g2_xor2_1
     - 16
     - increment, ``q[i] ^ carry[i]``
   * - sg13g2_and2_1
     - 15
     - carry chain, ``carry[i] = carry[i-1] & q[i-1]``
   * - sg13g2_and2_1
     - 16
     - clock-aligned reset of each next-state bit
   * - sg13g2_mux2_1
     - 1
     - aligned reset: ``aligned_q[1]`` of the aclk reset synchronizer, or
       ``aresetn`` in test mode, as ``ldpc_reset_sync`` selects it
   * - sg13g2_nand4_1, sg13g2_or4_1
     - 4, 1
     - count below 0xFFFF
   * - sg13g2_inv_1, sg13g2_and3_1
     - 1, 1
     - count enable, ``frame_q & ~converged_q & below``
   * - sg13g2_nor4_1, sg13g2_nor2_1
     - 2, 1
     - address bits [9:4], [2:1] and [3], [0] zero
   * - sg13g2_and4_1, sg13g2_and2_1
     - 2, 1
     - word 0x009 with ``ar_full_q``, word 0x000 with ``ar_full_q``
   * - sg13g2_a21o_1
     - 16
     - ``r_data_q[i]`` D input ORed with word 0x009 and ``q[i]``
   * - sg13g2_or2_1
     - 1
     - ``r_data_q[8]`` D input ORed with word 0x000 (revision 1)
   * - sg13g2_inv_4
     - 1
     - clock branch on aclk's root net, a copy of the branch above the leaf
       that clocks ``r_data_q[0]``, placed beside it
   * - sg13g2_buf_2
     - 2
     - clock leaves below the new branch, eight new flops each
   * - sg13g2_tiehi
     - 2
     - RESET_B of the new flops

That is 99 cells: 55 for the counter and its reset, 23 for the read path,
16 flops, 3 clock cells and 2 tie cells. The existing nets are found through pins of named
registers and ports: ``frame_q``, ``converged_q``, ``ar_full_q``,
``ar_addr_q[9:0]``, ``r_data_q[15:0]`` (D), ``u_reset_aclk.aligned_q[1]``,
``frames_q[30]`` (SCD and SCE), the ports ``aresetn`` and ``test_mode``, and
the clock net two levels above ``r_data_q[0]``. A name that is not found
stops the stage.

The new flops hang on a branch of their own rather than on the existing
branch above ``r_data_q[0]``. A first trial that put the two leaves there
loaded that branch, made its registers 0.03 ns later and left the new flops
0.14 ns behind the register file's other registers at slow; with the copied
branch the aclk registers span 1.620 to 1.655 ns at slow (r11). The root's
net still carries one more inverter, which makes every aclk register about
0.015 ns later at slow.

Layout
~~~~~~

``flow/lawsonite_ldpc/functional_eco.tcl`` runs on the released top's routed
database (``build/lawsonite_ldpc/eco``):

#. The counter's cells start at the centre of ``frames_q`` and the read
   path's at the centre of ``r_data_q``. Fillers are removed, every start
   cell is locked, and detailed placement moves the new cells to free sites
   of the always-on rows around ldpc_core. The nearest free sites for the
   flops lie up to 80 um away, so each clock leaf is then moved to the centre
   of its eight flops and the branch inverter beside the branch it copies,
   and these three are legalized again.
#. The wires of every net on a new cell are removed, and incremental global
   routing and detailed routing join them. Fillers are placed again.
#. The stage counts start cells that moved or went away and stops on any,
   and on overflow, router violations or antenna violations.

The flow's ECO stage (``flow/common/eco.tcl``) and finishing stage then run
on the result, as they do on every layout, and ``make eco-layout`` runs the
whole sequence into ``build/eco``. In r11 the ECO stage found four nets over
the fanout limit of 8 and buffered them with eight sg13g2_buf_1: the new
register's reset and read select (16 loads each), the scan enable net that
the new flops joined, and ``ar_full_q``. The repair moved loads of these nets
onto the buffers, so some existing cells (the SCE pins of seven flops among
them) now take these nets through a buffer. Sign-off counts 107 cells added
and 203 nets rerouted, with none moved or removed.

Scan
~~~~

The new flops lead chain 17 (aclk). ``scan_in[17]`` now reaches
``uncorrected_q[0]``, and ``uncorrected_q[15]`` drives the SCD input of
``frames_q[30]``, which led the chain before. Chain 17 grows from 205 to 221
flops; the other chains are unchanged. The stage writes the updated chain
report, which the scan shift simulation reads.

Sign-off
~~~~~~~~

``signoff/lawsonite_ldpc_eco.toml`` includes the top's locked limits and
freezes the ports, pins, pin order, outline and placement of the released
top. Its goals are cells_moved 0, cells_removed 0, cells_added at most 131
and nets_rerouted at most 300; the derivation is in the configuration.
ldpc_core's release 1.1 run stands for the levels check.
