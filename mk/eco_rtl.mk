# RELEASE 1.2 ECO
# The frozen RTL and bench stay as they are. Copies of them under $(BUILD)/eco
# take the ECO's patches, and the patched bench runs on the patched RTL.
BUILD ?= build

ECO             ?= $(BUILD)/eco
ECO_RTL_PATCH   := eco/ldpc_regfile.patch
ECO_BENCH_PATCH := eco/lawsonite_ldpc_tb.patch
ECO_DESIGN      := eco/design.json
ECO_SOURCES     := $(sort $(wildcard rtl/*.v) $(wildcard rtl/*.vh)) tb/lawsonite_ldpc_tb.sv \
                   $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH)

# $(call eco_patch,folder,patch)
# A hunk that applies only at an offset or with fuzz fails too, because the
# patches are made against the frozen files and must match them exactly.
eco_patch = (cd $(1) && { patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(CURDIR)/$(2) > patch.log 2>&1 || { cat patch.log; echo "$(2) does not apply in $(1)"; exit 1; }; }; \
	  if grep -q '^Hunk' patch.log; then cat patch.log; echo "$(2) does not apply cleanly in $(1)"; exit 1; fi)

.PHONY: eco-rtl eco-bench eco-bench-fault FORCE

# PATCHED COPIES
$(ECO)/copies.sum: FORCE
	@mkdir -p $(ECO)
	@sha256sum $(ECO_SOURCES) mk/eco_rtl.mk | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of the ECO copies changed"; fi

$(ECO)/copies.done: $(ECO)/copies.sum
	@rm -rf $(ECO)/rtl $(ECO)/tb
	@mkdir -p $(ECO)/rtl $(ECO)/tb
	@cp rtl/*.v rtl/*.vh $(ECO)/rtl
	@cp tb/lawsonite_ldpc_tb.sv $(ECO)/tb
	@$(call eco_patch,$(ECO),$(ECO_RTL_PATCH))
	@$(call eco_patch,$(ECO),$(ECO_BENCH_PATCH))
	@echo "ECO copies: $(ECO)/rtl and $(ECO)/tb patched"
	@touch $@

eco-rtl: $(ECO)/copies.done

# PATCHED BENCH
# Every test of eco/design.json, uncorrected included, on the patched RTL. The
# design file names the copies under build/eco and is rewritten for $(ECO).
# The saturation bench then runs on the patched register file alone, because
# it deposits the counter and sign-off's bench may not reach inside the design.
eco-bench: $(ECO)/copies.done
	@sed 's|"build/eco/|"$(ECO)/|' $(ECO_DESIGN) > $(ECO)/design.json
	@status=0; \
	  scripts/eco_bench.sh -d $(ECO)/design.json -b $(ECO)/bench || status=1; \
	  scripts/eco_unit.sh -r $(ECO)/rtl -b $(ECO)/unit || status=1; \
	  exit $$status

# NEGATIVE CONTROL
# Each fault goes into a freshly patched copy of the RTL. The uncorrected test
# of the main bench must end in BENCH FAIL on each fault of ECO_FAULTS_BENCH,
# and the saturation bench on each of ECO_FAULTS_UNIT. A build error or a
# missing result fails the target as well as a pass does.
ECO_FAULTS           := converged saturation
ECO_FAULTS_BENCH     := converged
ECO_FAULTS_UNIT      := converged saturation
ECO_FAULT_converged  := s/!converged_q && (uncorrected_q/(uncorrected_q/
ECO_FAULT_saturation := s/ && (uncorrected_q != 16'hFFFF))/)/

eco-bench-fault: $(ECO)/copies.done
	@for fault in $(ECO_FAULTS); do \
	  folder=$(ECO)/fault/$$fault; \
	  rm -rf $$folder; mkdir -p $$folder/rtl; \
	  cp rtl/*.v rtl/*.vh $$folder/rtl || exit 1; \
	  $(call eco_patch,$$folder,$(ECO_RTL_PATCH)) || exit 1; \
	done
	@$(foreach fault,$(ECO_FAULTS),sed -i "$(ECO_FAULT_$(fault))" $(ECO)/fault/$(fault)/rtl/ldpc_regfile.v && \
	  ! cmp -s $(ECO)/fault/$(fault)/rtl/ldpc_regfile.v $(ECO)/rtl/ldpc_regfile.v || \
	  { echo "fault $(fault) was not planted"; exit 1; };)
	@for fault in $(ECO_FAULTS); do \
	  echo "fault $$fault:"; diff $(ECO)/rtl/ldpc_regfile.v $(ECO)/fault/$$fault/rtl/ldpc_regfile.v | sed -n 's/^[<>]/  &/p'; \
	done
	@for fault in $(ECO_FAULTS_BENCH); do \
	  folder=$(ECO)/fault/$$fault; \
	  echo "fault $$fault, main bench:"; \
	  sed -e 's|"build/eco/rtl|"'$$folder'/rtl|' -e 's|"build/eco/|"$(ECO)/|' $(ECO_DESIGN) > $$folder/design.json; \
	  if scripts/eco_bench.sh -d $$folder/design.json -b $$folder/bench uncorrected; then \
	    echo "fault $$fault: the uncorrected test passed on it"; exit 1; \
	  fi; \
	  grep -q '^BENCH FAIL' $$folder/bench/uncorrected.log || { echo "fault $$fault: the uncorrected test did not run"; exit 1; }; \
	  grep -m 3 '^ERROR' $$folder/bench/uncorrected.log | sed 's/^/  /'; \
	done
	@for fault in $(ECO_FAULTS_UNIT); do \
	  folder=$(ECO)/fault/$$fault; \
	  echo "fault $$fault, saturation bench:"; \
	  if scripts/eco_unit.sh -r $$folder/rtl -b $$folder/unit; then \
	    echo "fault $$fault: the saturation bench passed on it"; exit 1; \
	  fi; \
	  grep -q '^BENCH FAIL' $$folder/unit/saturation.log || { echo "fault $$fault: the saturation bench did not run"; exit 1; }; \
	  grep -m 3 '^ERROR' $$folder/unit/saturation.log | sed 's/^/  /'; \
	done
	@echo "ECO bench: the uncorrected test fails on $(ECO_FAULTS_BENCH) and the saturation bench on $(ECO_FAULTS_UNIT)"

FORCE:
