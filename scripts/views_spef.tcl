source flow/common/lef.tcl
read_def $::env(FLOW_INPUT)

# The kit's one set of extraction rules; the corners scale its capacitance
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/$::env(FLOW_LEVEL)_nominal.spef
