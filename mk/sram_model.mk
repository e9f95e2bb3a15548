# SRAM MODEL COMPARISON
# The kit's model of each macro kind (FUNCTIONAL, renamed kit_* in a copy
# made here) and the project's model run side by side on the same random
# traffic, and their outputs must agree in all four states at every tick.
# The verdict also needs each kind's summary line with at least
# SRAM_MODEL_CYCLES clock cycles. The negative control plants one difference
# a kind in copies of the project's model, each of which must fail on that
# kind alone and for its reason, and names no instance in +sram_fault.
SRAM_MODEL        := $(BUILD)/checks/sram_model
SRAM_MODEL_FAULT  := $(BUILD)/checks/sram_model_fault
SRAM_MODEL_OWN    := sim/sram/ldpc_sram_models.sv
SRAM_MODEL_BENCH  := tests/sram_model/sram_model_tb.sv
SRAM_MODEL_KINDS  := 1P_256x48 1P_256x64 2P_256x32
SRAM_MODEL_CYCLES := 100000
SRAM_MODEL_KIT    := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(m).v)

# $(call sram_model_kit,folder): the kit's models with the three macros renamed
define sram_model_kit
	@mkdir -p $(1)
	@for file in $(SRAM_MODEL_KIT); do $(call require,$$file,kit SRAM model); done
	@{ echo '`timescale 1ns/1ps'; sed -E 's/\<(RM_IHPSG13_[12]P_256x(48|64|32)_c2_bm_bist)\>/kit_\1/' $(SRAM_MODEL_KIT); } \
	  > $(1)/kit_models.v
	@test "$$(grep -c '^module kit_RM_IHPSG13_' $(1)/kit_models.v)" -eq 3 \
	  || { echo "the kit's three macros were not renamed in $(1)/kit_models.v"; exit 1; }
endef

# $(call sram_model_run,folder of the kit's copy,project model,log,plusargs)
sram_model_run = $(call sim_run,$(1)/kit_models.v $(2) $(SRAM_MODEL_BENCH),sram_model_tb,$(3),$(4))

# $(call sram_model_summary,log): each kind's line, its cycles and mismatches
sram_model_summary = awk -v cycles=$(SRAM_MODEL_CYCLES) -v kinds="$(SRAM_MODEL_KINDS)" \
	'/^SRAM MODEL / { seen[$$3] = 1; if ($$5 < cycles) { print "only " $$5 " cycles of " $$3; bad = 1 } \
	  if ($$13 != 0) bad = 1 } \
	 END { n = split(kinds, kind, " "); for (i = 1; i <= n; i++) if (!seen[kind[i]]) { print "no summary of " kind[i]; bad = 1 } \
	  exit bad }' $(1)

.PHONY: sram-model-compare sram-model-compare-fault
sram-model-compare:
	@rm -rf $(SRAM_MODEL)
	$(call sram_model_kit,$(SRAM_MODEL))
	@$(call sram_model_run,$(SRAM_MODEL),$(SRAM_MODEL_OWN),$(SRAM_MODEL)/compare.log,); \
	  $(call expect_pass,$(SRAM_MODEL)/compare.log)
	@grep -A3 '^SRAM MODEL ' $(SRAM_MODEL)/compare.log
	@$(call sram_model_summary,$(SRAM_MODEL)/compare.log)
	@echo "SRAM models: the project's equals the kit's on every kind"

# PLANTED DIFFERENCES
# The 48-bit kind's write-through returns the old word, the 64-bit kind
# always writes bit 5 whatever its mask, and port B of the two-port kind
# reads port A's write of the same edge. Each kind's first mismatch must
# name its own case.
SRAM_FAULT_1P_256x48 := s/a_out <= seen(a_ad, (words/a_out <= seen(a_ad, WIDTH == 48 ? words[a_ad] : (words/
SRAM_FAULT_1P_256x64 := s/a_msk = a_bist_en == 1'b1 ? a_bist_bm   : a_bm;/a_msk = (a_bist_en == 1'b1 ? a_bist_bm : a_bm) | ((WIDTH == 64) << 5);/
SRAM_FAULT_2P_256x32 := s/b_out <= seen(b_ad, words\[b_ad\]);/b_out <= seen(b_ad, a_me == 1'b1 \&\& a_we == 1'b1 \&\& a_ad == b_ad ? (words[b_ad] \& ~a_msk) | (a_di \& a_msk) : words[b_ad]);/
SRAM_EXPECT_1P_256x48 := MISMATCH 1P_256x48 port A .* after [A-Z ]*write-through
SRAM_EXPECT_1P_256x64 := MISMATCH 1P_256x64 port A .* first bit 5$$
SRAM_EXPECT_2P_256x32 := MISMATCH 2P_256x32 port B .* after [A-Z ]*read of

sram-model-compare-fault:
	@rm -rf $(SRAM_MODEL_FAULT)
	$(call sram_model_kit,$(SRAM_MODEL_FAULT))
	@for kind in $(SRAM_MODEL_KINDS); do \
	  case $$kind in \
	    1P_256x48) change="$(SRAM_FAULT_1P_256x48)"; expect="$(SRAM_EXPECT_1P_256x48)";; \
	    1P_256x64) change="$(SRAM_FAULT_1P_256x64)"; expect="$(SRAM_EXPECT_1P_256x64)";; \
	    *)         change="$(SRAM_FAULT_2P_256x32)"; expect="$(SRAM_EXPECT_2P_256x32)";; \
	  esac; \
	  model=$(SRAM_MODEL_FAULT)/$$kind.sv; log=$(SRAM_MODEL_FAULT)/$$kind.log; \
	  sed "$$change" $(SRAM_MODEL_OWN) > $$model; \
	  test "$$(diff $(SRAM_MODEL_OWN) $$model | grep -c '^>')" -eq 1 \
	    || { echo "the $$kind difference was not planted on exactly one line"; exit 1; }; \
	  $(call sram_model_run,$(SRAM_MODEL_FAULT),$$model,$$log,); \
	  test $$? -ne 0 && ! grep -q '^CHECK PASS' $$log \
	    || { echo "the $$kind difference was not caught"; $(call sim_messages,$$log); exit 1; }; \
	  first=$$(grep -m 1 '^MISMATCH ' $$log); \
	  echo "$$first" | grep -q "$$expect" \
	    || { echo "the $$kind difference failed for another reason: $$first"; exit 1; }; \
	  for other in $(SRAM_MODEL_KINDS); do \
	    test $$other = $$kind || grep -q "^SRAM MODEL $$other .* mismatches 0$$" $$log \
	      || { echo "the $$kind difference also failed $$other"; exit 1; }; \
	  done; \
	  echo "$$kind: $$first"; \
	done
	@$(call sram_model_run,$(SRAM_MODEL_FAULT),$(SRAM_MODEL_OWN),$(SRAM_MODEL_FAULT)/no_instance.log,\
	  +common_cycles=100 +split_ns=100 +sram_fault=sram_model_tb.u_none.g_macro.u_model:3:0:sa1); \
	  $(call expect_fail,$(SRAM_MODEL_FAULT)/no_instance.log,selects 0 SRAM instances)
	@echo "+sram_fault naming no instance: $$(grep -m 1 -o 'selects 0 SRAM instances' $(SRAM_MODEL_FAULT)/no_instance.log)"
	@! $(call sram_model_summary,$(SRAM_MODEL_FAULT)/no_instance.log) > $(SRAM_MODEL_FAULT)/short.txt \
	  && grep -q '^only [0-9]* cycles of ' $(SRAM_MODEL_FAULT)/short.txt \
	  || { echo "a run of a few hundred cycles passed the summary"; exit 1; }
	@grep -v '^SRAM MODEL 2P_256x32 ' $(SRAM_MODEL_FAULT)/no_instance.log > $(SRAM_MODEL_FAULT)/no_summary.log
	@! $(call sram_model_summary,$(SRAM_MODEL_FAULT)/no_summary.log) > $(SRAM_MODEL_FAULT)/no_summary.txt \
	  && grep -q '^no summary of 2P_256x32' $(SRAM_MODEL_FAULT)/no_summary.txt \
	  || { echo "a log without the 2P_256x32 summary passed"; exit 1; }
	@echo "summary: a short run and a missing kind both fail"
	@echo "SRAM models: each planted difference fails its own kind, and a fault on no instance fails the run"
