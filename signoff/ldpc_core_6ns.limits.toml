# ldpc_core at the 6.0 ns grade: the 150 MHz limits of ldpc_core.limits.toml with the core clock at 166.7 MHz
kind = "block"
kit = "ihp-sg13g2"
cells = 211000                     # ceiling: twice the decoder's estimate of 105,500

[limits]
ir_drop_pct = 0.4                  # ldpc_core's share of 1.6% at peak (2% at 1.25 times peak); the top has 1.2%

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.0                    # 166.7 MHz at slow, 1.08 V, 125 C
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]
