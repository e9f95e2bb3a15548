r30: release 1.5's base with spare cells, whole sign-off with --record
======================================================================

``make signoff RECORD=1 SIGNOFF_JOBS=12 THREADS=8`` on the main build of
0f12c7a, whose layouts the flow had just built from the committed flow with
the spare clusters (``flow/common/spares.tcl``). The RTL is release 1.4's.
Each run wrote its figures to runs/signoff.csv.

Layout
------

* ldpc_core: 30 clusters, 780 spare cells, 10,451 um2, 0.56% of 1,865,176 um2
  of function cells; the top: 2 clusters, 52 cells, 599 um2, 1.75% of
  34,154 um2 (``make check-layout``). Placed cells 116,354 and 2,133, of them
  780 and 52 spares. ldpc_core's cell area 1,875,627 um2 (goal 1,934,000).
* The tree stage's cap of 2.16 ns took two root delay buffers (a third read
  2.203 ns). L is 1.750 ns at slow (DR-8's 1.9 ns, release 1.4 1.908 ns), and
  the new check holds it (``make clock-balance``).
* 0 overflow, 0 router DRC. Block routing added 33 antenna diodes (release
  1.4: none).
* A rebuild of the same commit in a second build folder gave both levels'
  cells with the same fingerprints (``make base-fingerprint``):
  ldpc_core bd7d6436...c00, lawsonite_ldpc eb02972e...5f8.

.. image:: r30-ldpc_core-spares.png
   :alt: ldpc_core with its 30 spare clusters in red on a grid over the tier bands and the west region

.. image:: r30-lawsonite_ldpc-spares.png
   :alt: the top's always-on strip from x = 700 to 1700 um with its two spare clusters in red

Summary
-------

.. code-block:: text

   ldpc_core setup               PASS  +0.686 ns, func at slow_1p08V_125C
   ldpc_core hold                PASS  +0.088 ns, func at fast_1p32V_m40C
   ldpc_core power               PASS  184.8 mW on test=workload
   ldpc_core_6ns setup           PASS  +0.021 ns, func at slow_1p08V_125C
   ldpc_core_6ns hold            PASS  +0.088 ns, func at fast_1p32V_m40C
   ldpc_core_6ns power           PASS  205.3 mW on test=workload,period_ns=6.0
   lawsonite_ldpc setup          PASS  +0.867 ns, func at slow_1p08V_125C
   lawsonite_ldpc hold           PASS  +0.149 ns, func at fast_1p32V_m40C
   lawsonite_ldpc_6ns setup      PASS  +0.201 ns, func at slow_1p08V_125C
   own flat-timing 150mhz        PASS  setup +0.859 ns, hold +0.080 ns
   own flat-timing 6ns           PASS  setup +0.193 ns, hold +0.080 ns
   own clock-balance 150mhz      PASS  +0.041, -0.022, -0.042 ns (bound 0.060 ns), L 1.750 ns
   own ir-maps 6ns               PASS  VDD_DEC over both levels 0.54 %, VDD 0.21 %
   own power-groups 6ns          PASS  205.3192 mW summed by group, 14763 flops

   SIGNOFF SUMMARY PASS: 58 pass, 0 open, 0 fail, 0 not run

All four runs are SIGNOFF PASS. The power by group lists the 780 spares at
0.0001 mW, all leakage.

What failed
-----------

* Both power-groups steps failed at first: the 33 antenna diodes were in the
  routed netlist but not in the check's cell list, and the kit gives them a
  negative internal power of a few pW. Commit 7943c50 of the check takes
  them; the two steps and the summary were run again on the same build, and
  passed. No sign-off run was repeated.
* OPEN: ldpc_core's setup margin at 6.0 ns is +0.021 ns, under the +0.10 ns
  that the release asks (release 1.4: +0.204 ns). The worst path is the BIST
  compare broadcast, ``u_mbist.expect_2_q`` through six repair buffers of
  drive 1 and 2 (slews of 0.25 to 0.58 ns) into
  ``g_row[1].u_cnu.u_memory.u_low.fail_q``: 5.28 ns of data against 5.30 ns
  required. The flow's ECO stage read the block's worst path +0.123 ns
  (out_ready into the serializer) and did not see this one as worst. The
  SRAM read paths follow at +0.072 and +0.098 ns. The next layout attempt
  must close these in the flow; the release run (``make signoff RELEASE=1``
  from a clean checkout) has not been run, since it would have to judge a
  layout that misses this margin, and because it did not fit the time left.

Before and after
----------------

=====================================  ===============  ===============
figure                                 release 1.4      r30
=====================================  ===============  ===============
ldpc_core setup, 150 MHz / 6.0 ns      +0.870 / +0.204  +0.686 / +0.021
ldpc_core hold                         +0.119           +0.088
top setup, 150 MHz / 6.0 ns            +0.856 / +0.190  +0.867 / +0.201
top hold                               +0.132           +0.149
flat setup 6.0 ns / hold               +0.209 / +0.104  +0.193 / +0.080
L at slow                              1.908 ns         1.750 ns
ldpc_core power, 150 MHz / 6.0 ns      185.2 / 205.7    184.8 / 205.3
ldpc_core cell area                    1,868,181 um2    1,875,627 um2
spares                                 none             780 + 52 cells
=====================================  ===============  ===============
