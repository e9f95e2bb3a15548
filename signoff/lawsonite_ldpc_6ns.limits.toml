# Lawsonite-LDPC top level at the 6.0 ns grade: the 150 MHz limits of lawsonite_ldpc.limits.toml with the core
# clock at 166.7 MHz and AXI4-Lite at half of it
kind = "block"
kit = "ihp-sg13g2"
cells = 5000                       # ceiling: twice the always-on logic's estimate of 2,500

[limits]
# The 2% per rail at 1.25 times peak is 1.6% at peak. ldpc_core's own drop is 0.10% at peak, and the top's grid
# analysis draws the block's whole current at one node, so the top takes 1.2% and ldpc_core 0.4%.
ir_drop_pct = 1.2                  # top's share of 1.6% at peak; also holds VDD

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grids on Metal5 to TopMetal2

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "decoder_off"]
period_ns = 6.0                    # 166.7 MHz at slow, 1.08 V, 125 C
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "aclk"
modes = ["func", "decoder_off"]
period_ns = 12.0                   # AXI4-Lite at 83.3 MHz, half of clk and synchronous to it
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

# PORTS
[[timing.port]]
name = "in_*"                      # demodulator stream, west
modes = ["func", "decoder_off"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"                     # output stream, east; consumer across the die
modes = ["func", "decoder_off"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"                   # AXI4-Lite, south, on aclk
modes = ["func", "decoder_off"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "iteration_cycles_over_budget"   # an iteration takes at most 2160/P + 60 cycles
value = "bench_iteration_cycles - (2160.0 / bench_check_units + 60.0)"
max = 0

# OUTLINE
# Set at RTL freeze: 3,442,439 um2 placed over both levels at 63% utilization is
# 5,464,189 um2 of core outside the keep-out; with the 350 x 350 um keep-out this
# is 5,586,689 um2, about 2990 x 1869 um at 1.6:1.
[[goal]]
figure = "die_area_um2"
max = 5590000

[[goal]]
figure = "die_aspect_ratio"                # 1.6:1, long side east-west
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
