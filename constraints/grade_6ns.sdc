# 6.0 NS GRADE
# The functional periods of the grade at slow, 1.08 V, 125 C: clk at 166.7 MHz, aclk at half of it and
# synchronous to it.
set grade_clk_period 6.0
set grade_aclk_period 12.0
