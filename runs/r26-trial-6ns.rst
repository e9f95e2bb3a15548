r26: trial at 6.0 ns on the release 1.3.2 RTL
=============================================

The flow of release 1.3.2, unchanged but for the constraints, built both
levels with the 6.0 ns grade's (``make all grt FLOW_GRADE=6ns THREADS=8`` in
a clean clone of 5795cc2 with an empty build folder). ``make grt`` stops the
routing stage after its repair on the global routes, so each level is judged
at placement, after the clock tree, at global route, after detailed routing
and after the ECO stage. Then, on the same layout:
``make flat-timing sram-timing clock-balance sram-windows CHECK_GRADE=6ns``
and ``signoff run signoff/LEVEL_6ns.toml --only slack,electrical,clocks`` at
both levels. The failing endpoints of each stage are sorted into classes by
``scripts/failing_classes.py`` from the stage's failing_ends.rpt.

Flow figures
------------

Setup at slow, hold at fast, as the flow reads them.

==============  ==========  ========  ========  =======  ======  =====================
level           stage       WNS       TNS       failing  hold    cells, area
==============  ==========  ========  ========  =======  ======  =====================
ldpc_core       placement   -0.282    -35.6     387      \-      109,817, 1.809 mm2
ldpc_core       clock tree  -0.292    -59.8     695      met     113,408, 1.843 mm2
ldpc_core       global      -0.113    -36.3     665      met     113,781, 1.847 mm2
ldpc_core       routed      -0.217    -10.8     447      met     113,781, 1.847 mm2
ldpc_core       ECO         -0.070    -10.0     457      met     113,781, 1.847 mm2
lawsonite_ldpc  placement   +0.454    0         0        met     1,717
lawsonite_ldpc  clock tree  +0.242    0         0        met     1,773
lawsonite_ldpc  global      +0.232    0         0        -0.008  1,976
lawsonite_ldpc  trim        +0.232    0         0        met     1,977
==============  ==========  ========  ========  =======  ======  =====================

Sign-off's own reading of the same layout at 6.0 ns (``--only
slack,electrical,clocks``):

==============  ==========  ==========  ==========  =========================
level           setup slow  hold fast   recovery    electrical, clocks
==============  ==========  ==========  ==========  =========================
ldpc_core       -0.349      +0.095      +0.153      pass, pass
lawsonite_ldpc  +0.306      +0.080      \-          pass, pass
==============  ==========  ==========  ==========  =========================

Own checks at 6.0 ns: flat timing setup +0.019 ns (func at slow), hold
+0.095 ns, 0 failing ends; SRAM timing PASS; clock balance FAIL at fast
(top clk against block +0.030 ns slow, -0.054 ns typical, -0.070 ns fast,
bound 0.060 ns).

Failing endpoints by class
--------------------------

SRAM reads
  At placement, with ideal clocks, 384 ends: the SRAMs' clock-to-output at
  slow is 5.15 to 5.57 ns by their Liberty, so a read into its register
  misses 6.0 ns until the SRAM clock leads. Worst -0.282 ns::

      g_row[1].u_bank.g_macro[2].u_sram.u_macro/A_DOUT[31] -> ...g_macro[2].u_sram.read_q[31]
      g_row[2].u_bank.g_macro[0].u_sram.u_macro/A_DOUT[0]  -> ...g_macro[0].u_sram.read_q[0]

  After the clock tree, with the SRAMs leading the registers by 1.11 to
  1.41 ns at slow, none fails: the worst read has +0.371 ns (bank
  g_row[1] macro 2) and the SRAM timing check reads +0.371 ns from the
  SRAMs at slow.

Paths into the SRAMs
  None fails at any stage. Setup into the SRAMs is +0.449 ns at slow and
  hold +0.168 ns at fast (SRAM timing check); the worst are the functional
  and BIST inputs of bank g_row[0] macro 2 (+0.514 and +0.474 ns) and
  g_row[2] macro 2 (+0.603 ns).

Check-node datapath
  Two ends after detailed routing, worst -0.217 ns, the transform's
  normalized word into the running product (depth 21)::

      g_row[2].u_cnu.u_transform.normalized[89] -> g_row[2].u_cnu.u_running.product[11][14]
      g_row[2].u_cnu.u_transform.normalized[89] -> g_row[2].u_cnu.u_running.product[11][15]

  The ECO stage's resizing closed both (flow), and flat timing reads the
  worst of them at +0.029 ns.

Shuffle across the SRAM strips
  No failing end at any stage, and none among the worst paths of flat
  timing or sign-off.

Memory BIST compare
  Not failing in the flow, but sign-off fails four ends, all in the compare
  of read data against the expected word at the SRAM wrappers of row 2::

      -0.349  u_mbist.expect_2_q -> g_row[2].u_cnu.u_memory.u_high.fail_q
      -0.163  g_row[2].u_cnu.u_memory.u_low.read_q[24] -> g_row[2].u_cnu.u_memory.u_low.fail_q
      -0.117  g_row[2].u_bank.g_macro[2].u_sram.read_q[11] -> g_row[2].u_bank.g_macro[2].u_sram.fail_q

  Each path has single-strength gates driving 110 to 180 fF of wire, with
  slews of 1.1 to 1.9 ns at slow (u_memory.u_high._187_, an a22oi_1 on
  136 fF: 1.49 ns in the flow, 1.62 ns in sign-off). The cells' Liberty
  allows 2.5 ns, so the flow's design repair leaves them. On the flow's
  extraction the first path has +0.019 ns; on sign-off's, whose wires carry
  about 10% more capacitance, -0.451 ns in a plain timer session, since the
  slow slews magnify the difference. 3,842 nets of the block have a slew
  above 0.8 ns at slow and 1,449 above 1.0 ns.

Ports, ldpc_core
  out_ready into the output buffer's 720-bit serial register and the
  sequencer: 695 ends after the clock tree (worst -0.292 ns), 457 after the
  ECO (-0.070 ns). The block's budget takes 4.2 ns of the 5.8 ns, the top's
  3.6 ns plus a 0.6 ns share for the top's port buffer, clamp and wire::

      out_ready -> u_sequencer.stream_wait_q           -0.292 (clock tree)
      out_ready -> u_output_buffer.serial_q[645]        -0.070 (ECO)

  At the top, out_ready passes one buffer (0.17 ns) to the block's pin, and
  the in_* inputs one buffer of 0.12 ns; the outputs pass the clamp and a
  buffer, 0.45 ns for out_data[12]. The top's timing through the block's
  Liberty reads out_ready at +0.298 ns, and flat timing at +0.307 ns.

Ports, top
  None fails; the worst are the stream outputs, out_data[12] +0.232 ns and
  in_ready +0.295 ns after the trim.

clk to aclk
  None fails. Flat timing reads the status paths into the top's aclk
  registers at +1.518 ns and the control paths at +1.989 ns.

Hold and the levels' balance
  Sign-off's worst hold at the top is +0.080 ns, in_data[45] into the block,
  whose Liberty hold time (0.644 ns) carries the block's clock insertion:
  the top's clk registers run 0.070 ns ahead of the block's at fast. The
  trim resized the buffer ahead of the block's clock pin from buf_8 to
  buf_16, which its estimate found better and the routed top 0.003 ns worse
  (0.0693 to 0.0720 ns at the worst corner). The block's insertion delay L
  is 1.755 ns at slow (the registers' mean at an ideal edge, from the timing
  views; 1.834 ns in release 1.3.2, bound 1.9 ns), with two root delay
  buffers where release 1.3.2 had three.

SRAM clock lead windows at 6.0 ns
---------------------------------

``make sram-windows CHECK_GRADE=6ns`` reads each SRAM's lead and the worst
setup slack of its reads and of its functional and BIST inputs at slow, and
gives the lead that each allows with the grade's 0.10 ns sign-off margin: a
read needs at least lead - slack + 0.10, an input allows at most lead +
slack - 0.10.

================  ===========  ==============  ===========  ===============
kind              lead (slow)  least by reads  least, hold  most by inputs
================  ===========  ==============  ===========  ===============
edge banks        1.107-1.387  0.333-0.927     0.55         1.546
product memories  1.151-1.408  0.271-0.362     0.90         2.235
input buffer      1.340-1.342  0.451-0.470     0.85         2.909
================  ===========  ==============  ===========  ===============

The least lead for hold is the window of release 1.3.2 (period-free). At
6.0 ns the reads of two banks set a least lead above it: g_row[1] macro 2
(0.927 ns) and g_row[2] macro 0 (0.674 ns), whose read registers stand
farther from the macro. The BIST paths into bank g_row[1] macro 2 and the
functional paths into g_row[2] macro 2 bound the banks' lead at about
1.55 ns.

What closes where
-----------------

* SRAM reads and paths into the SRAMs: closed by the clock lead, with the
  windows above; the edge banks' least lead at slow must rise to cover the
  reads. Layout.
* Check-node datapath: two ends, closed by the ECO stage's resizing. Layout.
* Memory BIST compare: long single-strength nets that the flow's slew limit
  (the Liberty's 2.5 ns) never buffers. Layout: a tighter transition bound
  in the flow's design repair.
* out_ready: the block's share of the path is 0.3 ns short of what the
  layout needs, while the top uses 0.17 ns of its 0.6 ns share on the
  inputs. The split, not the layout or the RTL, is wrong for inputs at
  6.0 ns.
* Ports at the top, clk to aclk, the shuffle: none fails.
* Hold at the top and the levels' balance: the balance trim, which must
  keep each corner within 0.060 ns.

No class calls for an RTL change. Each failing class closes with the
layout or the port split, and the attempts that follow change neither the
RTL nor the pipeline.
