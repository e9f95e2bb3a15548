Functional ECOs
===============

Release 1.5.1 metal-only ECO
----------------------------

The ECO of this section runs at commit 1209690, the last whose Makefile
includes ``mk/eco.mk``. Release 1.6 carries revision 2 in ``rtl/`` and
``tb/`` and lays both levels out anew, so the patches in ``eco/``, the
metal-only stages (``flow/*/metal_eco.tcl``, ``flow/common/metal_eco*.tcl``),
the scripts they call and the configurations ``signoff/*_eco.toml`` stay in
the tree outside the build and CI, and the patches no longer apply to main's
sources.

Release 1.5.1 makes two functional changes on release 1.5's routed layouts in
the metal and via layers alone, on the spare cells of both levels
(doc/specification.rst, spare cells; doc/interface.rst, revision 2):

* ldpc_core: CONTROL[3:0] = 0 selects the iteration maximum, 10, in place of
  1. Values 1 to 10 are unchanged, and 11 to 15 still clamp to 10.
* lawsonite_ldpc: IRQ_STATUS[5] is set on the frame-done event of a frame
  handed to the serializer with converged = 0, the event that counts
  UNCORRECTED, and is cleared by a write of 1. IRQ_ENABLE[5] masks it into
  irq. CAPABILITY[11:8] reads 2 (reset 0x4C4402A3).

Sources and base
~~~~~~~~~~~~~~~~

Release 1.5's RTL, bench and scripts stay as they are, so ``make`` rebuilds
its layouts in ``build/``. The ECO's changes are patches in ``eco/``, which
``make eco-src`` applies to copies under ``build/eco/src``. A hunk that
applies only at an offset or with fuzz fails.

* ``eco/rtl.patch``: the sequencer's clamp and the register file's new bits
  (``ldpc_sequencer.v``, ``ldpc_regfile.v``).
* ``eco/bench.patch``: tests limit_zero and irq_uncorrected, which run as the
  second test of the converge and uncorrected runs (``+then=``), since the
  bench holds twelve runs, and the existing checks of CAPABILITY and the
  IRQ registers at revision 2.
* ``eco/unit.patch`` and ``eco/model.patch``: the top's unit benches and the
  bit-exact model at revision 2 (``make eco-unit``, ``make eco-model``).
* ``eco/design.json`` and ``eco/designs/``: the design descriptions of the
  four ECO configurations, written by ``scripts/eco_designs.py`` from the
  frozen ones (``--check`` in CI).

The cells of both levels' final DEFs (name, master, place and orientation of
every instance) are hashed, and ``make base-check`` holds them to release
1.5's fingerprints in ``mk/eco.mk``. A rebuild that drifted from the
signed-off base therefore stops the ECO before it starts, and
``make base-fingerprint-fault`` moves one cell of a copy and must fail. The
ECO's levels are built under ``build/eco`` by a make of their own whose last
routed stage is the metal-only ECO (``make eco-layout``). Its synthesis of
the patched RTL is the reference of the equivalence checks and is never laid
out.

Gate-level change
~~~~~~~~~~~~~~~~~

The nets that the new cells join are found by query through pins of named
registers and ports, and a name or structure that is not found stops the
stage. Each spare is taken nearest to the centre of the drivers it joins,
and the stage prints how far that is.

ldpc_core. All loads of ``cfg_iter_limit[3:0]`` behind the port buffers are
in the cone of the sequencer's ``limit_q``, so a zero on the four bits that
raises bits 1 and 3 makes the clamp read 10 where it read 0. The port budget
leaves this path about 0.4 ns at 6.0 ns. A first trial with a NOR4 ahead of
an OR2 read -0.365 ns, so each raised bit is one A21O behind a NOR2 or an
inverter. The loads of bits 1 and 3 are listed before any spare is joined,
so the new gates' own inputs do not move.

=================  ==========================================================
cell               function
=================  ==========================================================
nor2               ``low = ~(cfg[0] | cfg[2])``
inv, inv           ``~cfg[1]``, ``~cfg[3]``
a21o               ``cfg[1] | (low & ~cfg[3])``, takes every load of ``cfg[1]``
a21o               ``cfg[3] | (low & ~cfg[1])``, takes every load of ``cfg[3]``
=================  ==========================================================

lawsonite_ldpc. The register file's own logic for bits 0 to 4 gives the
write strobe of IRQ_STATUS (beside ``w_data_q[0]`` in bit 0's clear term),
the load of IRQ_ENABLE (the select of bit 0's next value, which fires on a
write and in the aligned reset) and the read decodes of words 0x007 and
0x008 (beside bit 0 of each register on the read path). Each find is checked
to meet bit 4's logic too. ``ar_addr_q`` holds the word address
(``s_axi_araddr[11:2]``), so word 0 is ``ar_addr_q = 0``. The aligned reset
``srst_n`` is the D input of ``live_q``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - cell
     - function
   * - sdfrbpq, sdfrbpq
     - ``irq_status_q[5]`` and ``irq_enable_q[5]``, RESET_B high, since both registers reset through their next state
   * - inv, and2
     - ``frame_q & ~converged_q``, the uncorrected frame
   * - nand2, a21o, and2
     - ``srst_n & (uncorrected | (q & ~(write_irq_status & w_data_q[5])))`` into ``irq_status_q[5]``
   * - and2, mux2
     - ``load ? (srst_n & w_data_q[5]) : q`` into ``irq_enable_q[5]``
   * - nand2, and3
     - the A2 input of ``irq_q``'s A21OI ANDed with ``~(status & enable)``, so that bit 5 joins the OR
   * - and3, a21o, and4, or2
     - read data bit 5: ``D | (ar_full_q & ((word_8 & enable) | (word_7 & status)))`` into ``r_data_q[5]``
   * - nor4, nor4, nor2, and4
     - word 0 taken: ``ar_full_q & (ar_addr_q == 0)``
   * - inv, and2, or2
     - ``r_data_q[8]`` takes ``D & ~word_0`` and ``r_data_q[9]`` takes ``D | word_0``

The read data registers load ``read_value`` while ``ar_full_q`` is high and
hold otherwise, and words 0x007 and 0x008 read 0 in bit 5 before the ECO, so
ORing the new term into the D input changes no other read. Where a cluster
lacks an AND2, an AND3 or AND4 with its spare inputs on the cluster's
tie-high stands in.

Layout
~~~~~~

A scripted stage of each level (``flow/LEVEL/metal_eco.tcl``, with the
procedures of ``flow/common/metal_eco.tcl``) runs on release 1.5's routed
database:

#. Each new cell goes to the nearest free spare of its kind. A spare is free
   while its outputs are open.
#. The used spares' tie connections are cut and their pins joined as the
   tables say. A source net takes the new load on the buffered copy with the
   most room under the fanout limit of 8.
#. The new flops take aclk from an existing leaf of the register file with
   room for both (the leaf of ``irq_status_q[4]``), and lead chain 17:
   ``scan_in[17]`` reaches IRQ_STATUS[5]'s SCD, its Q IRQ_ENABLE[5]'s, and
   that Q the SCD of ``drop_length_q``, the chain's old head. Both SCE pins
   take a copy of the old head's scan-enable net with room for two. The stage
   writes the chain report with chain 17 two flops longer.
#. The wires of every touched net are removed, and incremental global routing
   and detailed routing on Metal1 to Metal5 join them again.
#. The stage compares every instance's master, place, orientation and status
   with the base, fillers and tie cells included, and stops on any
   difference. ``make metal-eco-fault`` moves one cell and must stop it.
#. The router's check, the antenna check and the timing through every new
   cell are reported in ``metal_eco.rpt``.

No cell is added, removed, moved or resized, so the flow's ECO repair and
the top's clock balance trim do not run again.

Sign-off
~~~~~~~~

Four configurations judge the ECO's layouts, one for each level and grade
(``signoff/LEVEL[_6ns]_eco.toml``), with the locked limits of their level and
grade, the patched bench and RTL, and ``[frozen]`` starting at release 1.5's
final DEF, keeping ``base_layers``, ``pins``, ``pin_order`` and ``outline``
(and the top's ``ports``). The equivalence reference is the patched RTL's
synthesis. A goal bounds ``nets_rerouted``: every net on a used spare is
routed again (16 in ldpc_core, 61 at the top) and the router may move the
wires of neighbouring nets to make room, half as many again, so at most 24
and 92. ``make signoff-eco`` runs the four and the own checks on the ECO's
netlists (scan shift, decoder-off, netlist BIST, IR maps, flat timing, clock
balance, SRAM timing, power by group), and ``make signoff`` runs them after
the base's.

