# RELEASE 1.2: UNCORRECTED AS A FUNCTIONAL ECO ON THE RELEASED TOP
# The frozen sources stay as they are. The RTL and bench patches in eco/ are
# applied to copies in $(ECO)/rtl and $(ECO)/tb (mk/eco_rtl.mk), the patched
# RTL is synthesized for the equivalence checks, and the gates are added to
# the released top's routed database by flow/lawsonite_ldpc/functional_eco.tcl.
# The ECO and finishing stages of the flow then run on the result.
ECO          ?= $(BUILD)/eco
ECO_RTL       = $(sort $(wildcard $(ECO)/rtl/*.v))
ECO_START_DB := $(ROUTED_DB_lawsonite_ldpc)
ECO_DB       := $(ECO)/repair/lawsonite_ldpc.odb

.PHONY: eco-synth eco-functional eco-repair eco-finish eco-layout eco-image

# SYNTHESIS OF THE PATCHED RTL
# It is the reference of sign-off's equiv check, never laid out.
$(ECO)/synth.sum: $(ECO)/copies.done FORCE
	$(call content_stamp,$@,$(ECO_RTL) $(RTL_HEADERS) $(sort $(SDC_FILES_lawsonite_ldpc)) $(TOOL_FILES),ldpc_core)

$(ECO)/synth/done: $(ECO)/synth.sum
	@rm -rf $(@D); mkdir -p $(@D)
	@echo "synthesis of the patched top"
	@$(call synth_run,lawsonite_ldpc,$(@D),$(ECO_RTL),ldpc_core,$(SDC_lawsonite_ldpc))
	@grep -m 1 -w cells $(@D)/cells.rpt > $(@D)/cell_count.txt
	@cat $(@D)/cell_count.txt
	@touch $@

eco-synth: $(ECO)/synth/done

# GATES ON THE RELEASED LAYOUT
$(ECO)/functional.sum: $(BUILD)/lawsonite_ldpc/finish/done FORCE
	$(call content_stamp,$@,$(ECO_START_DB) $(SCAN_REPORT_lawsonite_ldpc) $(sort $(SDC_FILES_lawsonite_ldpc)) \
	  flow/lawsonite_ldpc/functional_eco.tcl flow/common/libraries.tcl flow/common/route_settings.tcl \
	  flow/common/timing_report.tcl flow/common/clock_report.tcl flow/common/summary.tcl $(TOOL_FILES))

$(ECO)/functional/done: $(ECO)/functional.sum
	@rm -rf $(@D); mkdir -p $(@D)
	@echo "functional ECO of lawsonite_ldpc"
	$(call stage_record,$(@D))
	@FLOW_LEVEL=lawsonite_ldpc FLOW_RESULTS=$(@D) FLOW_SDC=$(SDC_lawsonite_ldpc) FLOW_INPUT=$(ECO_START_DB) \
	  FLOW_SCAN_REPORT=$(SCAN_REPORT_lawsonite_ldpc) \
	  $(call pnr_run,flow/lawsonite_ldpc/functional_eco.tcl,$(@D)/functional_eco.log)
	@cat $(@D)/functional_eco.rpt
	@touch $@

eco-functional: $(ECO)/functional/done

# THE FLOW'S ECO STAGE
$(ECO)/repair.sum: $(ECO)/functional/done FORCE
	$(call content_stamp,$@,$(ECO)/functional/lawsonite_ldpc.odb $(sort $(SDC_FILES_lawsonite_ldpc)) $(ECO_SCRIPTS) \
	  $(LEVEL_SCRIPTS_lawsonite_ldpc) $(TOOL_FILES))

$(ECO)/repair/done: $(ECO)/repair.sum
	@rm -rf $(@D); mkdir -p $(@D)
	@echo "ECO stage on the functional ECO"
	$(call stage_record,$(@D))
	@FLOW_LEVEL=lawsonite_ldpc FLOW_RESULTS=$(@D) FLOW_SDC=$(SDC_lawsonite_ldpc) \
	  FLOW_INPUT=$(ECO)/functional/lawsonite_ldpc.odb \
	  $(call pnr_run,flow/common/eco.tcl,$(@D)/eco.log)
	@cat $(@D)/eco.rpt
	@touch $@

eco-repair: $(ECO)/repair/done

# FINAL VIEWS
$(ECO)/finish.sum: $(ECO)/repair/done $(BUILD)/ldpc_core/finish/done FORCE
	$(call content_stamp,$@,$(ECO_DB) $(FINISH_SCRIPTS) $(TOOL_FILES) $(CORE_GDS))

$(ECO)/finish/done: $(ECO)/finish.sum
	@rm -rf $(@D) $(ECO)/final; mkdir -p $(@D) $(ECO)/final
	@echo "GDS, DEF and netlist of the ECO'd top"
	$(call stage_record,$(@D))
	@FLOW_LEVEL=lawsonite_ldpc FLOW_RESULTS=$(ECO)/final FLOW_INPUT=$(ECO_DB) \
	  $(call pnr_run,flow/common/finish.tcl,$(@D)/finish.log)
	@cp $(ECO)/functional/scan_chains.rpt $(ECO)/final/scan_chains.rpt
	@klayout -b -r flow/common/merge_gds.py -rd design=$(ECO)/final/lawsonite_ldpc.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CORE_LEF)" \
	  -rd gds="$(CELL_GDS) $(MACRO_GDS) $(CORE_GDS)" \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd out=$(ECO)/final/lawsonite_ldpc.gds \
	  > $(@D)/merge_gds.log 2>&1 || { tail -n 20 $(@D)/merge_gds.log; exit 1; }
	@tail -n 1 $(@D)/merge_gds.log
	@touch $@

eco-finish: $(ECO)/finish/done
eco-layout: eco-synth eco-finish

# PICTURE
$(ECO)/image.sum: $(ECO)/repair/done FORCE
	$(call content_stamp,$@,$(ECO)/repair/lawsonite_ldpc.def flow/common/image.tcl flow/common/lef.tcl)

$(ECO)/image/done: $(ECO)/image.sum
	@rm -rf $(@D); mkdir -p $(@D)
	@FLOW_LEVEL=lawsonite_ldpc FLOW_RESULTS=$(@D) FLOW_INPUT=$(ECO)/repair/lawsonite_ldpc.def \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -no_init -exit flow/common/image.tcl \
	  > $(@D)/image.log 2>&1 || { tail -n 20 $(@D)/image.log; exit 1; }
	@touch $@

eco-image: $(ECO)/image/done

# OWN CHECKS ON THE ECO'D NETLIST
# The netlist checks, flat timing, the clock balance and the IR maps run on
# the ECO'd top beside the released ldpc_core, with chain 17 sixteen flops
# longer. The IR maps take the top's power from the ECO configuration's
# sign-off run.
ECO_CHECK_VARS = CHECK_STAGE=final CHECKS=$(ECO)/checks CHECKS_SCRATCH=$(CHECKS_SCRATCH)/eco \
	NETLIST_lawsonite_ldpc=$(ECO)/final/lawsonite_ldpc.v SCAN_REPORT_lawsonite_ldpc=$(ECO)/final/scan_chains.rpt \
	SPEF_lawsonite_ldpc_slow=$(ECO)/final/lawsonite_ldpc.spef BALANCE_TOP_SPEF=$(ECO)/final/lawsonite_ldpc.spef \
	DEF_lawsonite_ldpc=$(ECO)/final/lawsonite_ldpc.def IR_SIGNOFF_lawsonite_ldpc=$(BUILD)/signoff/lawsonite_ldpc_eco \
	IR_TOP_CONFIG=signoff/lawsonite_ldpc_eco.toml

.PHONY: eco-scan-shift eco-decoder-off eco-bist-netlist eco-flat-timing eco-clock-balance eco-ir-maps eco-checks
eco-scan-shift eco-decoder-off eco-bist-netlist eco-flat-timing eco-clock-balance eco-ir-maps: eco-%: eco-finish
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $*

eco-checks: eco-scan-shift eco-decoder-off eco-bist-netlist eco-flat-timing eco-clock-balance

# The released chain report, with chain 17 at 205 flops, must fail on the
# ECO'd netlist.
.PHONY: eco-scan-shift-fault
eco-scan-shift-fault: eco-finish
	@if $(MAKE) --no-print-directory $(ECO_CHECK_VARS) CHECKS=$(CHECKS_SCRATCH)/eco_scan_fault \
	    SCAN_REPORT_lawsonite_ldpc=$(SCAN_REPORT_lawsonite_ldpc) scan-shift; then \
	  echo "the released chain report passed on the ECO'd netlist"; exit 1; \
	else \
	  echo "scan shift: the released chain report fails on the ECO'd netlist, as it must"; \
	fi

# A picture of the region of the added cells, drawn from the DEFs
$(ECO)/image/eco_cells.png: $(ECO)/finish/done scripts/eco_picture.py
	@mkdir -p $(@D)
	@python3 scripts/eco_picture.py --def $(ECO)/final/lawsonite_ldpc.def \
	  --start $(BUILD)/lawsonite_ldpc/final/lawsonite_ldpc.def --lef $(CELL_LEF) $(CORE_LEF) --out $@

eco-image: $(ECO)/image/eco_cells.png
