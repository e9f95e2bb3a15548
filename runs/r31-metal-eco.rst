r31: release 1.5.1's metal-only ECO on r30's base, attempts and partial sign-off
=================================================================================

The ECO stages (``make eco-layout``) ran on r30's routed databases, whose
cells ``make base-check`` found equal to r30's fingerprints. Changes and
their gate tables are in doc/eco.rst.

Attempts
--------

#. ldpc_core, a NOR4 zero detect ahead of an OR2 on bits 1 and 3: the path
   from cfg_iter_limit into ``u_sequencer.limit_q[0]`` read -0.365 ns at
   6.0 ns. The port budget leaves 2.14 ns inside the block, and the path
   already holds a hold buffer and a delay cell (0.6 ns) in front of the
   register, so the NOR4 (0.46 ns on a 0.44 ns slew) and the OR (0.32 ns)
   did not fit.
#. ldpc_core, one A21O behind a NOR2 or an inverter on each raised bit (5
   spares): +0.332 ns through the new cells at slow, +0.192 ns of hold at
   fast. At the top, the queries written against release 1.4's synthesis
   found no NAND2 beside ``irq_status_q[0]``: the base's synthesis differs,
   so the top's queries were written again on r30's netlist (write strobe
   beside ``w_data_q[0]`` in an A21OI, the IRQ_ENABLE load in an A22OI, read
   decodes beside bit 0 in A22OIs), each checked on bit 4's logic. 22 spares,
   61 nets touched, +7.1 ns of setup and +0.277 ns of hold through the new
   cells.
#. Sign-off without the DRC deck found ldpc_core's ``cfg_iter_limit[2]`` and
   ``[3]`` reaching the new gates ahead of their port buffers
   (electrical, port_buffers): the search for a net with room under the
   fanout limit had gone back past the buffer to the port. It now starts at
   the net given behind a port. The stage then takes the same 5 spares, 14
   nets, +0.306 ns of setup and +0.188 ns of hold through them, and
   sign-off's electrical (19 of 19), slack, equiv, frozen and structure pass
   on ldpc_core's 6.0 ns ECO configuration (nets_rerouted 14). CI ran on
   attempt 2; these last runs were made on the main build.

Figures
-------

Both stages left 0 overflow, 0 router DRC and 0 antenna violations, and
found every base cell unchanged.

=====================================  ===========================  ===========================
figure                                 ldpc_core                    lawsonite_ldpc
=====================================  ===========================  ===========================
spares used / left                     5 / 775                      22 / 30
nets touched by the stage              14 (16 in attempt 2)         61
nets_rerouted (sign-off, goal)         14, at most 24               70, at most 92
masks changed (make masks)             Metal1 to Metal4, Via1 to 3  Metal1 to Metal5, Via1 to 4
equivalence with the patched RTL       proved (eqcheck and          proved (eqcheck and
                                       sign-off equiv)              sign-off equiv)
frozen: base_layers, pins, pin order,  pass                         pass (ports too)
outline
scan shift                             16 chains                    chain 17 with 223 flops
=====================================  ===========================  ===========================

Sign-off of attempt 2 ran every group but drc (and levels and record, which
need whole runs) on ldpc_core's two ECO configurations. All passed but
electrical, which attempt 3 mends: bench (15 runs) on the patched RTL,
coverage, mutants 29 of 30 and 19 of 20 (survivors 10 and 99, as in the
base, neither in the changed logic), gatesim, equiv, rtl, frozen, routing,
antenna, LVS, power (184.8 / 205.3 mW), IR, slack. The slack of the ECO's
block at 6.0 ns is the base's +0.021 ns on the BIST compare broadcast,
under the +0.10 ns that the release asks (r30), since the ECO does not touch
that path. At the top only structure, equiv, frozen and goals ran. A
negative control of the base check (a moved cell), of the ECO stage (a moved
cell) and of the mask comparison (an added Activ shape) each failed as it
must, in CI on a clean clone of df3ab4d (62 of 62 steps).

Not run: the DRC deck on the ECO's layouts, the top's ECO configurations
beyond the groups above, and ``make signoff-eco`` as a whole. The ECO must
run again on the next base (r30 misses the 6.0 ns margin), and its full
sign-off follows that.

.. image:: r31-ldpc_core-eco.png
   :alt: ldpc_core near the sequencer with the used spares in green among the free ones in red

.. image:: r31-lawsonite_ldpc-eco.png
   :alt: the top's always-on strip with the 22 used spares in green
