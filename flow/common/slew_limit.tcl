# SLEW BOUND OF THE REPAIRS
# The cells' Liberty allows 2.5 ns of transition, so the design repair left
# single-strength gates on 110 to 180 fF of wire in ldpc_core, with slews of
# 1.1 to 1.9 ns at slow. Such paths read up to 0.47 ns worse on sign-off's
# extraction than on the flow's, and the memory BIST compares missed 6.0 ns
# by 0.35 ns there (r26). ldpc_core's repairs keep every signal under 1.0 ns
# at slow; the clock trees keep their own bound. Sourced after each read_sdc.
if {$::env(FLOW_LEVEL) eq "ldpc_core"} {
    set_max_transition 1.0 [current_design]
}
