# POWER BY GROUP
# ldpc_core's power table from sign-off, split by cell kind, unit and register
# group, with the cells that the flow added. Another sign-off folder can be
# given in POWER_SIGNOFF. The report must agree with the folder's report.json,
# or the script fails.
BUILD         ?= build
POWER_SIGNOFF ?= build/signoff/ldpc_core$(CHECK_GRADE_SUFFIX)$(SIGNOFF_SUFFIX)
POWER_SYNTH   ?= $(BUILD)/ldpc_core/synth/ldpc_core.v
POWER_CHECKS  := $(BUILD)/checks/power_groups$(CHECK_GRADE_SUFFIX)
POWER_FAULT   := $(BUILD)/checks/power_groups_fault

power_groups = python3 scripts/power_groups.py --signoff $(1) --synth $(POWER_SYNTH) --out $(2)

# $(call power_folder,fault), a sign-off folder of links to POWER_SIGNOFF's files
power_folder = rm -rf $(POWER_FAULT)/$(1) && mkdir -p $(POWER_FAULT)/$(1)/power $(POWER_FAULT)/$(1)/layout && \
	for file in report.json power/instances.tsv layout/final.v layout/final.def; do \
	  ln -s $(abspath $(POWER_SIGNOFF))/$$file $(POWER_FAULT)/$(1)/$$file || exit 1; \
	done

# $(call power_table,fault,awk program), the table with the first flop row changed
power_table = rm $(POWER_FAULT)/$(1)/power/instances.tsv && \
	awk -F'\t' -v OFS='\t' '!done && $$2 ~ /^sg13g2_s?df/ { $(2); done = 1 } 1' $(POWER_SIGNOFF)/power/instances.tsv \
	  > $(POWER_FAULT)/$(1)/power/instances.tsv && \
	! cmp -s $(POWER_SIGNOFF)/power/instances.tsv $(POWER_FAULT)/$(1)/power/instances.tsv

# $(call power_expect_fail,fault,message)
power_expect_fail = if $(call power_groups,$(POWER_FAULT)/$(1),$(POWER_FAULT)/$(1)/report.txt) \
	  > $(POWER_FAULT)/$(1).log 2>&1; then \
	  echo "power-groups passed on the $(1) fault"; exit 1; \
	fi; \
	grep -q '$(2)' $(POWER_FAULT)/$(1).log || { echo "power-groups failed on the $(1) fault, not with '$(2)'"; \
	  cat $(POWER_FAULT)/$(1).log; exit 1; }; \
	echo "$(1): $$(grep -m1 '^FAIL' $(POWER_FAULT)/$(1).log)"

.PHONY: power-groups power-groups-fault
power-groups:
	@mkdir -p $(POWER_CHECKS)
	@$(call power_groups,$(POWER_SIGNOFF),$(POWER_CHECKS)/report.txt)

# Each fault must stop the script with its own message. The scaled row stays
# consistent in itself, so that only the sum against report.json can catch it.
power-groups-fault:
	@$(call power_folder,doubled) && $(call power_table,doubled,$$6 = 2 * $$6)
	@$(call power_expect_fail,doubled,does not add up)
	@$(call power_folder,short) && $(call power_table,short,NF = 4)
	@$(call power_expect_fail,short,line [0-9]*: 4 fields)
	@$(call power_folder,scaled) && $(call power_table,scaled,$$3 += 0.001; $$6 += 0.001)
	@$(call power_expect_fail,scaled,differs from report.json power_mw)
	@$(call power_folder,latch) && $(call power_table,latch,$$2 = "sg13g2_dlhq_1")
	@$(call power_expect_fail,latch,unknown cell kind sg13g2_dlhq_1)
	@$(call power_folder,missing) && rm $(POWER_FAULT)/missing/layout/final.v
	@$(call power_expect_fail,missing,missing routed netlist)
	@$(call power_folder,area) && rm $(POWER_FAULT)/area/report.json && \
	  sed '0,/"cell_area_um2": /s//&1/' $(POWER_SIGNOFF)/report.json > $(POWER_FAULT)/area/report.json
	@$(call power_expect_fail,area,agrees with report.json cell_area_um2)
	@echo "power-groups failed on every planted fault, as it must"

# GATE ENABLES AT THE WORKLOAD
# The workload test of the bench with a probe bound into ldpc_core: the share
# of cycles in which each register group loads a used value, and, on gated
# RTL, each gate's enable against its group's window in every cycle. The
# negative control gives the output product and inverse the sweep's enable.
ACTIVITY       := $(BUILD)/checks/activity
ACTIVITY_FAULT := $(BUILD)/checks/activity_fault

.PHONY: activity activity-fault
activity:
	@bash tests/power/run_activity.sh rtl tb/lawsonite_ldpc_tb.sv $(ACTIVITY)

activity-fault:
	@rm -rf $(ACTIVITY_FAULT) && mkdir -p $(ACTIVITY_FAULT)/rtl
	@cp rtl/*.v rtl/*.vh $(ACTIVITY_FAULT)/rtl
	@sed -i 's/\.enable      (output_enable)/.enable      (sweep_enable)/' $(ACTIVITY_FAULT)/rtl/ldpc_cnu.v
	@! cmp -s rtl/ldpc_cnu.v $(ACTIVITY_FAULT)/rtl/ldpc_cnu.v || { echo "the enable fault was not planted"; exit 1; }
	@if bash tests/power/run_activity.sh $(ACTIVITY_FAULT)/rtl tb/lawsonite_ldpc_tb.sv $(ACTIVITY_FAULT)/build \
	    > $(ACTIVITY_FAULT)/run.log 2>&1; then \
	  echo "the activity check passed with the output gate on the sweep's enable"; exit 1; \
	fi
	@grep -q 'probe errors' $(ACTIVITY_FAULT)/run.log \
	  || { echo "the activity check failed for another reason"; tail -n 20 $(ACTIVITY_FAULT)/run.log; exit 1; }
	@echo "activity: the output gate on the sweep's enable fails, as it must"
