# POWER INTENT OF LAWSONITE_LDPC
upf_version 2.1
set_design_top lawsonite_ldpc

# DOMAINS
# The decoder partition and its SRAMs are switched; everything else stays on.
create_power_domain PD_TOP -include_scope
create_power_domain PD_DEC -elements {u_core}

# SUPPLY PORTS AND NETS
# VDD_DEC is switched outside the block, so the block sees it as a plain supply port.
create_supply_port VDD
create_supply_port VDD_DEC
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_DEC
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_DEC -ports VDD_DEC
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_DEC -function {power VDD_DEC} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_DEC -handle PD_DEC.primary

# POWER STATES
add_power_state SS_TOP -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_DEC -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_DEC -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# ISOLATION
# The clamps are AND gates in the top's RTL (u_clamp_in_ready, u_clamp_out, u_clamp_sts, u_clamp_bist and
# u_clamp_scan), on VDD, asserted by the power sequencer. Synthesis maps them into the top's logic, so no
# instance is named here. Every output of u_core reads low while isolate is high.
set_isolation iso_dec_outputs -domain PD_DEC -applies_to outputs -clamp_value 0 \
    -isolation_supply SS_TOP -isolation_signal u_power_seq/isolate -isolation_sense high -location parent
use_interface_cell iso_dec_outputs_cells -strategy iso_dec_outputs -domain PD_DEC -lib_cells {sg13g2_and2_1}

# RETENTION AND LEVEL SHIFTING
# Nothing is retained: the sequencer resets the domain on every power-up. Both supplies are 1.2 V, so no level
# shifter is needed.
