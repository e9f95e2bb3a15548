# EQUIVALENCE CHECK
EQUIV_TOOL    := eqcheck
EQUIV_THREADS ?= 3
EQUIV_BUDGET  ?= 3600
EQUIV_SCRATCH ?= /var/cache/lawsonite/equiv
EQUIV_LEVELS  := ldpc_core lawsonite_ldpc

# Each check's top, RTL and folder
EQUIV_TOP_ldpc_core          := ldpc_core
EQUIV_TOP_lawsonite_ldpc     := lawsonite_ldpc
EQUIV_RTL_ldpc_core           = $(RTL)
EQUIV_RTL_lawsonite_ldpc      = $(RTL)
EQUIV_DIR_ldpc_core          := $(BUILD)/ldpc_core/equiv
EQUIV_DIR_lawsonite_ldpc     := $(BUILD)/lawsonite_ldpc/equiv
EQUIV_SYNTH_ldpc_core          := $(BUILD)/ldpc_core/synth/ldpc_core.v
EQUIV_SYNTH_lawsonite_ldpc     := $(BUILD)/lawsonite_ldpc/synth/lawsonite_ldpc.v

EQUIV_NETLIST_ldpc_core      ?= $(BUILD)/ldpc_core/final/ldpc_core.v
EQUIV_NETLIST_lawsonite_ldpc ?= $(BUILD)/lawsonite_ldpc/final/lawsonite_ldpc.v

# SRAMs are compared at their pins, and so is ldpc_core at the top, as a box
# with the ports of its RTL.
EQUIV_LIBS_ldpc_core      = $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
EQUIV_LIBS_lawsonite_ldpc = $(CELL_LIB_SLOW)

EQUIV_CLOCKS_ldpc_core      := clk
EQUIV_CLOCKS_lawsonite_ldpc := clk aclk

# SCAN
# Scan is held off. The RTL ties the scan outputs to 0, while the chains
# drive them from their last flops, so they are left out. At the top only
# the top's own two chains (scan_out[17:16]) go: the reference can drop a
# whole port only, so the copy of the netlist ties these two bits to 0 and
# the block's chains through the clamp (scan_out[15:0]) are still compared.
EQUIV_CONSTANTS := scan_en=0

EQUIV_REF_OPTIONS_ldpc_core          := --remove-port scan_out
EQUIV_NETLIST_OPTIONS_ldpc_core      := --drop scan_out
EQUIV_REF_OPTIONS_lawsonite_ldpc     :=
EQUIV_NETLIST_OPTIONS_lawsonite_ldpc := --tie 'scan_out[16]' --tie 'scan_out[17]'

# PLANTED FAULTS
# One AND on a datapath net becomes an OR. A fault may end with no answer
# (exit 2) instead of a difference (exit 1), and either counts as caught.
EQUIV_FAULT_ldpc_core      := sg13g2_and2_1 sg13g2_or2_1 'u_cnu.u_inverse.u_log.'
EQUIV_FAULT_lawsonite_ldpc := sg13g2_and2_1 sg13g2_or2_1 'u_regfile.w_data_q['
EQUIV_FAULT_BUDGET         ?= 900

.PHONY: equiv $(addprefix equiv-,$(EQUIV_LEVELS)) $(addprefix equiv-fault-,$(EQUIV_LEVELS))
equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

# PROOF
# A missing netlist, a refused input, no answer or a netlist that was
# rebuilt while the check ran all fail.
$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%:
	@test -s $(EQUIV_NETLIST_$*) || { echo "missing netlist of $*: $(EQUIV_NETLIST_$*)"; exit 1; }
	@rm -rf $(EQUIV_DIR_$*)
	@mkdir -p $(EQUIV_DIR_$*)/inputs $(EQUIV_DIR_$*)/synth
	@echo "equivalence of $*"
	@sha256sum $(EQUIV_NETLIST_$*) > $(EQUIV_DIR_$*)/netlist.sha256
	@python3 tools/equiv_netlist.py $(EQUIV_NETLIST_$*) $(EQUIV_DIR_$*)/inputs/netlist.v $(EQUIV_NETLIST_OPTIONS_$*)

	@THREADS=$(EQUIV_THREADS) EQUIV_STAGES=$(EQUIV_DIR_$*)/inputs/stages \
	  SYNTH_TOP=$(EQUIV_TOP_$*) SYNTH_OUTPUT_DIR=$(EQUIV_DIR_$*)/synth SYNTH_SOURCES="$(EQUIV_RTL_$*)" \
	  SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_SDC=$(SDC_$*) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	  SYNTH_INCLUDE=rtl SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTH_TOOL) tools/equiv_synth.tcl > $(EQUIV_DIR_$*)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR_$*)/synth/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR_$*)/synth/$(EQUIV_TOP_$*).v $(EQUIV_SYNTH_$*) \
	  && echo "stages: from a synthesis equal to the flow's" \
	  || echo "stages: the synthesis differs from $(EQUIV_SYNTH_$*) (RTL or script changed since)"

	@$(SYNTH_TOOL) ref --top $(EQUIV_TOP_$*) $(addprefix --lib ,$(EQUIV_LIBS_$*)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	  -I rtl --language 1364-2005 $(EQUIV_REF_OPTIONS_$*) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_DIR_$*)/ref.findings -o $(EQUIV_DIR_$*)/inputs/ref.v $(EQUIV_RTL_$*) \
	  > $(EQUIV_DIR_$*)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR_$*)/ref.log; exit 1; }

	@python3 tools/equiv_job.py --top $(EQUIV_TOP_$*) --inputs inputs $(addprefix --lib ,$(EQUIV_LIBS_$*)) \
	  $(addprefix --clock ,$(EQUIV_CLOCKS_$*)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	  --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) -o $(EQUIV_DIR_$*)/job.yaml

# The checker refuses a path through a symbolic link, so it runs in the
# real folder behind $(BUILD), and the job names its inputs from there.
	@cd $$(realpath $(EQUIV_DIR_$*)) && start=$$(date +%s) \
	  && { $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; status=$$?; } \
	  && echo "exit $$status after $$(( $$(date +%s) - start )) s" > result.txt \
	  && grep -h -m 1 "Verdict:" check.log >> result.txt; \
	  cat result.txt; test "$$status" -eq 0 || { tail -n 20 check.log; exit 1; }
	@sha256sum --quiet -c $(EQUIV_DIR_$*)/netlist.sha256 \
	  || { echo "$(EQUIV_NETLIST_$*) changed during the check; run it again"; exit 1; }

# NEGATIVE CONTROL
# The proof's inputs with one gate changed must not pass, and must fail on
# the fault rather than on a refused input.
$(addprefix equiv-fault-,$(EQUIV_LEVELS)): equiv-fault-%: equiv-%
	@rm -rf $(EQUIV_SCRATCH)/$*_fault
	@mkdir -p $(EQUIV_SCRATCH)/$*_fault
	@cp -r $(EQUIV_DIR_$*)/inputs $(EQUIV_SCRATCH)/$*_fault/inputs
	@python3 tools/equiv_netlist.py $(EQUIV_DIR_$*)/inputs/netlist.v $(EQUIV_SCRATCH)/$*_fault/inputs/netlist.v \
	  --swap $(EQUIV_FAULT_$*)
	@sed 's/^budget_wall_s: .*/budget_wall_s: $(EQUIV_FAULT_BUDGET)/' $(EQUIV_DIR_$*)/job.yaml \
	  > $(EQUIV_SCRATCH)/$*_fault/job.yaml
	@cd $$(realpath $(EQUIV_SCRATCH)/$*_fault) && start=$$(date +%s) \
	  && { $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; status=$$?; } \
	  && echo "exit $$status after $$(( $$(date +%s) - start )) s" > result.txt \
	  && grep -h -m 1 -e "Found difference for" -e "suspect:" check.log >> result.txt; \
	  grep -h -m 1 "Verdict:" check.log >> result.txt; \
	  cat result.txt; test "$$status" -eq 1 -o "$$status" -eq 2 \
	  || { echo "the fault planted in $* was not caught"; tail -n 20 check.log; exit 1; }
	@echo "$*: the planted fault fails the check"
