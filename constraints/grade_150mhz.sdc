# 150 MHZ GRADE
# The functional periods of the grade at slow, 1.08 V, 125 C. aclk is half of clk and synchronous to it.
set grade_clk_period 6.666
set grade_aclk_period 13.332
