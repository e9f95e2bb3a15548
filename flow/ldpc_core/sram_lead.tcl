# SRAM CLOCK LEAD
# Lead of each SRAM's clock pins over the mean latency of the registers, in
# ns, by macro and corner. The windows are those of the 6.0 ns grade, which
# the one layout is built to; at 150 MHz every path has 0.666 ns more.
#
# The least lead at each corner lets hold into the macro meet without delay
# cells on all but a few of its inputs; it does not depend on the period. At
# slow it must also carry the reads: the SRAMs' clock-to-output is 5.15 to
# 5.57 ns at slow, and a read into its register meets 6.0 ns only with the
# SRAM's clock ahead (r26: lead less the read's slack plus sign-off's 0.10 ns
# margin, from make sram-windows).
#
# The most lead at slow leaves the functional and BIST paths into the macro
# their setup at 6.0 ns with 0.10 ns of margin, as the routed layout of the
# r26 trial gave it (lead plus the worst slack into the macro, less the
# margin), rounded down. Setup at fast sets no bound.
set sram_lead_groups {
    RM_IHPSG13_1P_256x48_c2_bm_bist input_buffer
    RM_IHPSG13_1P_256x64_c2_bm_bist product_memories
    RM_IHPSG13_2P_256x32_c2_bm_bist edge_banks
}

# Input buffer: hold sets the least lead (reads need 0.47 ns); the inputs
# allow 2.90 ns.
set sram_lead_least(input_buffer,slow)     0.85
set sram_lead_least(input_buffer,fast)     0.45
set sram_lead_most(input_buffer,slow)      2.80

# Partial-product memories: hold sets the least lead (reads need 0.36 ns);
# the BIST inputs allow 2.23 ns.
set sram_lead_least(product_memories,slow) 0.90
set sram_lead_least(product_memories,fast) 0.45
set sram_lead_most(product_memories,slow)  2.20

# Edge banks
# The reads set the least lead at slow: bank g_row[1] macro 2, whose read
# registers stand farthest from the macro, needs 0.93 ns at 6.0 ns (hold
# alone needs 0.55). The BIST paths from u_mbist into the east banks and the
# functional paths into g_row[2] macro 2 allow 1.55 ns; small buffers drive
# them over long wires, and setup repair at the clock tree stage rebuffers
# them as the lead grows, so a most lead of 1.5 ns keeps that margin.
set sram_lead_least(edge_banks,slow)       0.95
set sram_lead_least(edge_banks,fast)       0.35
set sram_lead_most(edge_banks,slow)        1.50

# SRAM inputs that may still be driven by hold delay cells. Release 1.3 set
# 70 against the 25 that its layout had (707 before the lead). The slew bound
# of release 1.4's repairs (flow/common/slew_limit.tcl) buffers the long nets
# of the BIST data broadcast from u_mbist, whose slow edges had delayed it
# enough for the macros' hold at fast: r27's runs left 68, 77 and 41, 48 of
# the 77 on BIST data inputs and 23 on the product memories' data, with hold
# into the SRAMs +0.22 ns at fast.
set sram_delayed_inputs_limit 100
