# SRAM CLOCK LEAD
# Lead of each SRAM's clock pins over the mean latency of the registers, in
# ns, by macro and corner. The least lead lets hold into the macro meet
# without delay cells on all but a few of its inputs. The most lead at slow
# leaves the functional paths into the macro 0.3 ns of setup for clock gates
# in the register tree and 0.05 ns of margin, except where noted. Setup at
# fast sets no bound.
set sram_lead_groups {
    RM_IHPSG13_1P_256x48_c2_bm_bist input_buffer
    RM_IHPSG13_1P_256x64_c2_bm_bist product_memories
    RM_IHPSG13_2P_256x32_c2_bm_bist edge_banks
}

# Input buffer
set sram_lead_least(input_buffer,slow)     0.85
set sram_lead_least(input_buffer,fast)     0.45
set sram_lead_most(input_buffer,slow)      3.00

# Partial-product memories
set sram_lead_least(product_memories,slow) 0.90
set sram_lead_least(product_memories,fast) 0.45
set sram_lead_most(product_memories,slow)  3.00

# Edge banks
# The BIST paths from u_mbist into the east banks and into the product
# memories afforded less lead than this on release 1.2 (1.06 and 1.54 ns at
# slow), because small buffers drive them over long wires, and setup repair
# at the clock tree stage rebuffers them as the lead grows. With the clock
# gates in the register tree, the banks led by up to 1.21 ns with 1.01 ns of
# setup into the SRAMs left, so a most lead of 1.5 ns keeps 0.7 ns of it.
set sram_lead_least(edge_banks,slow)       0.55
set sram_lead_least(edge_banks,fast)       0.35
set sram_lead_most(edge_banks,slow)        1.50

# SRAM inputs that may still be driven by hold delay cells
set sram_delayed_inputs_limit 70
