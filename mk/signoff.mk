# SIGN-OFF
# Each step keeps its log and exit code in SIGNOFF_STEPS, and a step that
# fails does not stop the next. Only a top's run waits for the block's of its
# grade, since it reads that run's report and power (the report key of its
# ldpc_core macro, or the block's default folder at 150 MHz).
SIGNOFF_JOBS    ?= 12
# The sign-off command writes under build/signoff whatever the build folder.
# SIGNOFF_SUFFIX picks the configurations signoff/LEVEL[_6ns]SUFFIX.toml.
SIGNOFF_SUFFIX  ?=
SIGNOFF_RUNS    ?= build/signoff
SIGNOFF_STEPS   ?= build/signoff/steps$(SIGNOFF_SUFFIX)
SIGNOFF_SUMMARY ?= build/signoff/summary$(SIGNOFF_SUFFIX).txt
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
# Four runs judge the one layout: each level at 150 MHz (signoff/LEVEL.toml)
# and at the 6.0 ns grade (signoff/LEVEL_6ns.toml), one after another, since
# two of ldpc_core's runs side by side ran out of memory (r28). A block run
# that ends in PASS, OPEN or FAIL has written its report, so the top of the
# same grade can run. ERROR or no verdict at all leaves it unjudged.
SIGNOFF_GRADES := 150mhz 6ns

# $(call signoff_grades,level), the level's run at each grade
define signoff_grades
	@for grade in $(SIGNOFF_GRADES); do \
	  run=$(1)$$(test $$grade = 6ns && echo _6ns)$(SIGNOFF_SUFFIX); \
	  block=ldpc_core$$(test $$grade = 6ns && echo _6ns)$(SIGNOFF_SUFFIX); \
	  echo "sign-off of $$run"; \
	  if test $(1) = ldpc_core || grep -Eq '^SIGNOFF (PASS|OPEN|FAIL)' $(SIGNOFF_STEPS)/$$block.log; then \
	    $(call run_step,$$run,signoff run signoff/$$run.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)); \
	  else \
	    $(call skip_step,$$run,the sign-off of $$block gave no verdict); \
	  fi; \
	done
endef

signoff-runs: $(BUILD)/ldpc_core/finish/done $(BUILD)/lawsonite_ldpc/finish/done
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS)
	$(call signoff_grades,ldpc_core)
	$(call signoff_grades,lawsonite_ldpc)

# OWN CHECKS
# Scan shift, decoder-off, the netlist BIST and the layout rules judge the one
# netlist and layout. The checks whose figures depend on the period run once
# for each grade (CHECK_GRADE), and their steps carry the grade's suffix. The
# IR maps take their power from both sign-off folders of their grade, so they
# run only after that grade's top run, or they would judge an earlier run's
# power; power by group likewise waits for its grade's block run.
signoff-checks:
	@mkdir -p $(SIGNOFF_STEPS)
	@$(call run_step,scan_shift,$(SIGNOFF_MAKE) scan-shift)
	@$(call run_step,decoder_off,$(SIGNOFF_MAKE) decoder-off)
	@$(call run_step,bist_netlist,$(SIGNOFF_MAKE) bist-netlist)
	@$(call run_step,check_layout,$(SIGNOFF_MAKE) check-layout)
	@for grade in $(SIGNOFF_GRADES); do \
	  suffix=$$(test $$grade = 6ns && echo _6ns); \
	  $(call run_step,flat_timing$$suffix,$(SIGNOFF_MAKE) flat-timing CHECK_GRADE=$$grade); \
	  if test -f $(SIGNOFF_STEPS)/lawsonite_ldpc$$suffix.rc; then \
	    $(call run_step,ir_maps$$suffix,$(SIGNOFF_MAKE) ir-maps CHECK_GRADE=$$grade); \
	  else \
	    $(call skip_step,ir_maps$$suffix,the top's sign-off at this grade did not run in this sequence); \
	  fi; \
	  $(call run_step,sram_timing$$suffix,$(SIGNOFF_MAKE) sram-timing CHECK_GRADE=$$grade); \
	  $(call run_step,clock_balance$$suffix,$(SIGNOFF_MAKE) clock-balance CHECK_GRADE=$$grade); \
	  if test -f $(SIGNOFF_STEPS)/ldpc_core$$suffix.rc; then \
	    $(call run_step,power_groups$$suffix,$(SIGNOFF_MAKE) power-groups CHECK_GRADE=$$grade); \
	  else \
	    $(call skip_step,power_groups$$suffix,the sign-off of ldpc_core at this grade did not run in this sequence); \
	  fi; \
	done

# SUMMARY
signoff-summary:
	@python3 scripts/signoff_summary.py --runs $(SIGNOFF_RUNS) --steps $(SIGNOFF_STEPS) \
	  --pending signoff/pending --out $(SIGNOFF_SUMMARY) --suffix "$(SIGNOFF_SUFFIX)"

# The negative control doctors copies of the last runs' reports and logs, and
# each fault must fail the summary for its own reason.
signoff-summary-fault:
	@python3 tests/signoff/summary_faults.py --runs $(SIGNOFF_RUNS) --steps $(SIGNOFF_STEPS) \
	  --pending signoff/pending --scratch $(SIGNOFF_SCRATCH)
