# SIGN-OFF
# Each step keeps its log and exit code in SIGNOFF_STEPS, and a step that
# fails does not stop the next. Only the top's run waits for the block's,
# since it reads the block's report and power from the block's default folder.
SIGNOFF_JOBS    ?= 12
SIGNOFF_RUNS    ?= $(BUILD)/signoff
SIGNOFF_STEPS   ?= $(BUILD)/signoff/steps
SIGNOFF_SUMMARY ?= $(BUILD)/signoff/summary.txt
SIGNOFF_SCRATCH ?= $(CHECKS_SCRATCH)/signoff_summary
# RECORD=1 records the figures in runs/signoff.csv, RELEASE=1 runs the release bars
SIGNOFF_OPTIONS := $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)

# The own checks are called through this variable rather than $(MAKE), so
# that make -n lists them instead of running them. CHECK_STAGE is pinned so
# that they always judge the routed netlists.
SIGNOFF_MAKE ?= $(MAKE) --no-print-directory CHECK_STAGE=final

# $(call run_step,name,command)
run_step = rm -f $(SIGNOFF_STEPS)/$(1).rc; \
	{ $(2); echo $$? > $(SIGNOFF_STEPS)/$(1).rc; } 2>&1 | tee $(SIGNOFF_STEPS)/$(1).log

# $(call skip_step,name,reason), with no comma in the reason
skip_step = rm -f $(SIGNOFF_STEPS)/$(1).rc; echo "not started: $(2)" | tee $(SIGNOFF_STEPS)/$(1).log

.PHONY: signoff signoff-runs signoff-checks signoff-summary signoff-summary-fault
signoff: signoff-runs signoff-checks signoff-summary

# SIGN-OFF RUNS
# A block run that ends in PASS, OPEN or FAIL has written its report, so the
# top can run. ERROR or no verdict at all leaves it unjudged.
signoff-runs: $(BUILD)/ldpc_core/finish/done $(BUILD)/lawsonite_ldpc/finish/done
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS)
	@echo "sign-off of ldpc_core"
	@$(call run_step,ldpc_core,signoff run signoff/ldpc_core.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS))
	@echo "sign-off of lawsonite_ldpc"
	@if grep -Eq '^SIGNOFF (PASS|OPEN|FAIL)' $(SIGNOFF_STEPS)/ldpc_core.log; then \
	  $(call run_step,lawsonite_ldpc,signoff run signoff/lawsonite_ldpc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)); \
	else \
	  $(call skip_step,lawsonite_ldpc,the sign-off of ldpc_core gave no verdict); \
	fi

# OWN CHECKS
# The IR maps take their power from both sign-off folders, so they run only
# after the top's run, or they would judge an earlier run's power.
signoff-checks:
	@mkdir -p $(SIGNOFF_STEPS)
	@$(call run_step,scan_shift,$(SIGNOFF_MAKE) scan-shift)
	@$(call run_step,decoder_off,$(SIGNOFF_MAKE) decoder-off)
	@$(call run_step,bist_netlist,$(SIGNOFF_MAKE) bist-netlist)
	@$(call run_step,flat_timing,$(SIGNOFF_MAKE) flat-timing)
	@if test -f $(SIGNOFF_STEPS)/lawsonite_ldpc.rc; then \
	  $(call run_step,ir_maps,$(SIGNOFF_MAKE) ir-maps); \
	else \
	  $(call skip_step,ir_maps,the top's sign-off did not run in this sequence); \
	fi
	@$(call run_step,check_layout,$(SIGNOFF_MAKE) check-layout)
	@$(call run_step,sram_timing,$(SIGNOFF_MAKE) sram-timing)
	@$(call run_step,clock_balance,$(SIGNOFF_MAKE) clock-balance)
	@if test -f $(SIGNOFF_STEPS)/ldpc_core.rc; then \
	  $(call run_step,power_groups,$(SIGNOFF_MAKE) power-groups); \
	else \
	  $(call skip_step,power_groups,the sign-off of ldpc_core did not run in this sequence); \
	fi

# SUMMARY
signoff-summary:
	@python3 scripts/signoff_summary.py --runs $(SIGNOFF_RUNS) --steps $(SIGNOFF_STEPS) \
	  --pending signoff/pending --out $(SIGNOFF_SUMMARY)

# The negative control doctors copies of the last runs' reports and logs, and
# each fault must fail the summary for its own reason.
signoff-summary-fault:
	@python3 tests/signoff/summary_faults.py --runs $(SIGNOFF_RUNS) --steps $(SIGNOFF_STEPS) \
	  --pending signoff/pending --scratch $(SIGNOFF_SCRATCH)
