LEVEL   ?= ldpc_core lawsonite_ldpc
THREADS ?= 8
BUILD   := build

export THREADS

# One tool runs at a time, on THREADS threads
.NOTPARALLEL:

# PROCESS KIT
PDK_ROOT ?= /opt/pdk
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS   := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export TECH_LEF        := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF        := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export CELL_LIB_SLOW   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export CELL_LIB_FAST   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export CELL_LIB_TYP    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export CELL_GDS        := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_LEFS      := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
export MACRO_LIBS_SLOW := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export MACRO_LIBS_FAST := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export MACRO_LIBS_TYP  := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export MACRO_GDS       := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)

# Wire resistance and capacitance, extraction rules and the GDS layer map of
# the open flow's platform
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

include tools/tools.mk

# SOURCES
RTL         ?= $(sort $(wildcard rtl/*.v))
RTL_HEADERS := $(wildcard rtl/*.vh)

# The constraints take their port references from the sign-off helper
SDC_HELPER_DIR ?= /opt/signoff

# GRADE
# One layout serves both grades. It is built with the functional constraints
# of FLOW_GRADE: 6ns (constraints/LEVEL_6ns.MODE.sdc), the release's, whose
# layout is signed off at 150 MHz as well, or 150mhz (constraints/LEVEL.MODE.sdc)
# for a layout of the slower grade alone.
FLOW_GRADE ?= 6ns
GRADE_SUFFIX_150mhz :=
GRADE_SUFFIX_6ns    := _6ns
ifeq ($(filter 150mhz 6ns,$(FLOW_GRADE)),)
$(error FLOW_GRADE is 150mhz or 6ns, not $(FLOW_GRADE))
endif

SDC_ldpc_core      ?= constraints/ldpc_core$(GRADE_SUFFIX_$(FLOW_GRADE)).func.sdc
SDC_lawsonite_ldpc ?= constraints/lawsonite_ldpc$(GRADE_SUFFIX_$(FLOW_GRADE)).func.sdc

# A mode's file sources its grade's periods and the level's shared
# constraints, so the stamps take all of them
SDC_FILES_ldpc_core      = $(SDC_ldpc_core) $(wildcard constraints/ldpc_core.*sdc constraints/grade_*.sdc)
SDC_FILES_lawsonite_ldpc = $(SDC_lawsonite_ldpc) $(wildcard constraints/lawsonite_ldpc.*sdc constraints/grade_*.sdc)

BLACKBOXES_ldpc_core      :=
BLACKBOXES_lawsonite_ldpc := ldpc_core

# The block's abstract, written from its routed layout, stands in for it at the top
CORE_ABSTRACT := $(BUILD)/ldpc_core/abstract
export CORE_LEF      := $(CORE_ABSTRACT)/ldpc_core.lef
export CORE_LIB_SLOW := $(CORE_ABSTRACT)/ldpc_core_slow.lib
export CORE_LIB_TYP  := $(CORE_ABSTRACT)/ldpc_core_typ.lib
export CORE_LIB_FAST := $(CORE_ABSTRACT)/ldpc_core_fast.lib
export CORE_GDS      := $(BUILD)/ldpc_core/final/ldpc_core.gds

# Scripts that each stage sources besides its own
FLOORPLAN_SCRIPTS := flow/common/lef.tcl flow/common/libraries.tcl flow/common/tracks.tcl flow/common/keepout.tcl \
                     flow/common/pins.tcl flow/common/scan_swap.tcl
PLACE_SCRIPTS     := flow/common/libraries.tcl flow/common/spares.tcl flow/common/slew_limit.tcl flow/common/port_buffers.tcl flow/common/scan_stitch.tcl flow/common/timing_report.tcl \
                     flow/common/density_report.tcl flow/common/summary.tcl
CTS_SCRIPTS       := flow/common/libraries.tcl flow/common/slew_limit.tcl flow/common/timing_report.tcl flow/common/clock_report.tcl \
                     flow/common/clock_delay.tcl \
                     flow/common/summary.tcl
ROUTE_SCRIPTS     := flow/common/libraries.tcl flow/common/slew_limit.tcl flow/common/timing_report.tcl flow/common/clock_report.tcl \
                     flow/common/summary.tcl flow/common/route_settings.tcl flow/common/global_stop.tcl
FINISH_SCRIPTS    := flow/common/finish.tcl flow/common/lef.tcl flow/common/merge_gds.py
VIEW_SCRIPTS      := flow/common/views.tcl flow/common/libraries.tcl
ECO_SCRIPTS       := flow/common/eco.tcl flow/common/slew_limit.tcl flow/common/libraries.tcl flow/common/route_settings.tcl \
                     flow/common/timing_report.tcl flow/common/clock_report.tcl flow/common/summary.tcl

# Scripts that only the top's stages source
LEVEL_SCRIPTS_ldpc_core      := flow/ldpc_core/sram_lead.tcl
LEVEL_SCRIPTS_lawsonite_ldpc := flow/common/port_margin.tcl flow/lawsonite_ldpc/balance.tcl flow/common/clock_delay.tcl
CORE_INSERTION := $(CORE_ABSTRACT)/ldpc_core_slow.insertion $(CORE_ABSTRACT)/ldpc_core_typ.insertion \
                  $(CORE_ABSTRACT)/ldpc_core_fast.insertion
export CORE_INSERTION_SLOW := $(CORE_ABSTRACT)/ldpc_core_slow.insertion
export CORE_INSERTION_TYP  := $(CORE_ABSTRACT)/ldpc_core_typ.insertion
export CORE_INSERTION_FAST := $(CORE_ABSTRACT)/ldpc_core_fast.insertion

# The top's clock balance trim, after its ECO stage
TRIM_SCRIPTS := flow/lawsonite_ldpc/trim.tcl flow/lawsonite_ldpc/balance.tcl flow/common/clock_delay.tcl \
                flow/common/port_margin.tcl flow/common/route_settings.tcl flow/common/clock_report.tcl \
                flow/common/timing_report.tcl flow/common/summary.tcl scripts/clock_balance.tcl
# The trim measures the balance flat against ldpc_core's final netlist and
# parasitics, as the clock balance check does, with the open timer
TRIM_CORE_FILES := $(BUILD)/ldpc_core/final/ldpc_core.v $(BUILD)/ldpc_core/final/ldpc_core.spef

# The last routed database of each level, which every view is made from: the
# ECO stage's, and at the top the clock balance trim's after it
ROUTED_STAGE_ldpc_core      := eco
ROUTED_STAGE_lawsonite_ldpc := trim
ROUTED_DB_ldpc_core      := $(BUILD)/ldpc_core/eco/ldpc_core.odb
ROUTED_DB_lawsonite_ldpc := $(BUILD)/lawsonite_ldpc/trim/lawsonite_ldpc.odb

# The record of each stage: the command, the commit and what was not committed
define stage_record
	@{ echo "command: make $(MAKECMDGOALS)"; echo "commit:  $$(git rev-parse HEAD 2>/dev/null)"; \
	   echo "uncommitted:"; git status --short 2>/dev/null | sed 's/^/  /'; } > $(1)/record.txt
endef

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates.
# Each stage has a file holding the sum of its inputs, and that file is only
# written when the sum differs, so its date moves only then.
# $(call content_stamp,sum file,input files,settings)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "inputs of $(1:.sum=) changed"; fi
endef

.PHONY: all synth grt floorplan pdn place cts route eco finish views abstract images readme-image check-floorplan check-layout ci clean FORCE
all: finish abstract $(BUILD)/lawsonite_ldpc/abstract/done images

# LEVEL STAGES
# $(1) level
define level_stages

$(BUILD)/$(1)/synth.sum: FORCE
	$$(call content_stamp,$$@,$$(RTL) $$(RTL_HEADERS) $$(sort $$(SDC_FILES_$(1))) $$(TOOL_FILES),$$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth/done: $(BUILD)/$(1)/synth.sum
	@rm -rf $$(@D); mkdir -p $$(@D)
	@echo "synthesis of $(1)"
	@$$(call synth_run,$(1),$$(@D),$$(RTL),$$(BLACKBOXES_$(1)),$$(SDC_$(1)))
	@grep -h "\[FLOW-040\]" $$(@D)/synth.log | tail -n 1
	@grep -m 1 -w cells $$(@D)/cells.rpt > $$(@D)/cell_count.txt
	@touch $$@

$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth/done $(if $(filter lawsonite_ldpc,$(1)),$(BUILD)/ldpc_core/abstract/done) FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/synth/$(1).v $$(sort $$(SDC_FILES_$(1))) flow/$(1)/floorplan.tcl flow/$(1)/pins.csv $$(wildcard flow/$(1)/outline.tcl) $$(FLOORPLAN_SCRIPTS) $$(TOOL_FILES) $(if $(filter lawsonite_ldpc,$(1)),$$(CORE_LEF) $$(CORE_LIB_SLOW) $$(CORE_LIB_FAST)))

$(BUILD)/$(1)/floorplan/done: $(BUILD)/$(1)/floorplan.sum
	@rm -rf $$(@D); mkdir -p $$(@D)
	@echo "floorplan of $(1)"
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$$(@D) FLOW_SDC=$$(SDC_$(1)) FLOW_INPUT=$(BUILD)/$(1)/synth/$(1).v \
	  $$(call pnr_run,flow/$(1)/floorplan.tcl,$$(@D)/floorplan.log)
	@touch $$@

$(BUILD)/$(1)/pdn.sum: $(BUILD)/$(1)/floorplan/done FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/floorplan/$(1).odb flow/$(1)/pdn.tcl $$(TOOL_FILES))

$(BUILD)/$(1)/pdn/done: $(BUILD)/$(1)/pdn.sum
	@rm -rf $$(@D); mkdir -p $$(@D)
	@echo "power grid of $(1)"
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$$(@D) FLOW_SDC=$$(SDC_$(1)) FLOW_INPUT=$(BUILD)/$(1)/floorplan/$(1).odb \
	  $$(call pnr_run,flow/$(1)/pdn.tcl,$$(@D)/pdn.log)
	@touch $$@

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/pdn/done FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/pdn/$(1).odb $$(sort $$(SDC_FILES_$(1))) flow/$(1)/place.tcl $$(PLACE_SCRIPTS) $$(TOOL_FILES))

$(BUILD)/$(1)/place/done: $(BUILD)/$(1)/place.sum
	@rm -rf $$(@D); mkdir -p $$(@D)
	@echo "placement of $(1)"
	$$(call stage_record,$$(@D))
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$$(@D) FLOW_SDC=$$(SDC_$(1)) FLOW_INPUT=$(BUILD)/$(1)/pdn/$(1).odb \
	  $$(call pnr_run,flow/$(1)/place.tcl,$$(@D)/place.log)
	@cat $$(@D)/summary.rpt
	@touch $$@

$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/place/done FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/place/$(1).odb $$(sort $$(SDC_FILES_$(1))) flow/$(1)/cts.tcl $$(CTS_SCRIPTS) $$(LEVEL_SCRIPTS_$(1)) $(if $(filter lawsonite_ldpc,$(1)),$$(CORE_INSERTION)) $$(TOOL_FILES))

$(BUILD)/$(1)/cts/done: $(BUILD)/$(1)/cts.sum
	@rm -rf $$(@D); mkdir -p $$(@D)
	@echo "clock tree of $(1)"
	$$(call stage_record,$$(@D))
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$$(@D) FLOW_SDC=$$(SDC_$(1)) FLOW_INPUT=$(BUILD)/$(1)/place/$(1).odb \
	  $$(call pnr_run,flow/$(1)/cts.tcl,$$(@D)/cts.log)
	@cat $$(@D)/summary.rpt
	@touch $$@

$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/cts/done FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/cts/$(1).odb $$(sort $$(SDC_FILES_$(1))) flow/$(1)/route.tcl $$(ROUTE_SCRIPTS) $$(LEVEL_SCRIPTS_$(1)) $$(TOOL_FILES))

$(BUILD)/$(1)/route/done: $(BUILD)/$(1)/route.sum
	@rm -rf $$(@D); mkdir -p $$(@D)
	@echo "routing of $(1)"
	$$(call stage_record,$$(@D))
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$$(@D) FLOW_SDC=$$(SDC_$(1)) FLOW_INPUT=$(BUILD)/$(1)/cts/$(1).odb \
	  $$(call pnr_run,flow/$(1)/route.tcl,$$(@D)/route.log)
	@cat $$(@D)/summary.rpt
	@touch $$@

$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/route/done FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/route/$(1).odb $$(sort $$(SDC_FILES_$(1))) $$(ECO_SCRIPTS) $$(LEVEL_SCRIPTS_$(1)) $$(TOOL_FILES))

$(BUILD)/$(1)/eco/done: $(BUILD)/$(1)/eco.sum
	@rm -rf $$(@D); mkdir -p $$(@D)
	@echo "ECO of $(1)"
	$$(call stage_record,$$(@D))
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$$(@D) FLOW_SDC=$$(SDC_$(1)) FLOW_INPUT=$(BUILD)/$(1)/route/$(1).odb \
	  $$(call pnr_run,flow/common/eco.tcl,$$(@D)/eco.log)
	@cat $$(@D)/eco.rpt
	@touch $$@

$(BUILD)/$(1)/finish.sum: $(BUILD)/$(1)/$(ROUTED_STAGE_$(1))/done $(if $(filter lawsonite_ldpc,$(1)),$(BUILD)/ldpc_core/finish/done) FORCE
	$$(call content_stamp,$$@,$$(ROUTED_DB_$(1)) $$(FINISH_SCRIPTS) $$(TOOL_FILES) $(if $(filter lawsonite_ldpc,$(1)),$$(CORE_GDS)))

$(BUILD)/$(1)/finish/done: $(BUILD)/$(1)/finish.sum
	@rm -rf $$(@D) $(BUILD)/$(1)/final; mkdir -p $$(@D) $(BUILD)/$(1)/final
	@echo "GDS, DEF and netlist of $(1)"
	$$(call stage_record,$$(@D))
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1)/final FLOW_INPUT=$$(ROUTED_DB_$(1)) \
	  $$(call pnr_run,flow/common/finish.tcl,$$(@D)/finish.log)
	@klayout -b -r flow/common/merge_gds.py -rd design=$(BUILD)/$(1)/final/$(1).def \
	  -rd lefs="$$(TECH_LEF) $$(CELL_LEF) $$(MACRO_LEFS) $(if $(filter lawsonite_ldpc,$(1)),$$(CORE_LEF))" \
	  -rd gds="$$(CELL_GDS) $$(MACRO_GDS) $(if $(filter lawsonite_ldpc,$(1)),$$(CORE_GDS))" \
	  -rd layer_map=$$(PLATFORM_DIR)/sg13g2.map -rd out=$(BUILD)/$(1)/final/$(1).gds \
	  > $$(@D)/merge_gds.log 2>&1 || { tail -n 20 $$(@D)/merge_gds.log; exit 1; }
	@tail -n 1 $$(@D)/merge_gds.log
	@touch $$@

$(BUILD)/$(1)/image.sum: $(BUILD)/$(1)/$(ROUTED_STAGE_$(1))/done FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/$(ROUTED_STAGE_$(1))/$(1).def flow/common/image.tcl flow/common/lef.tcl)

$(BUILD)/$(1)/image/done: $(BUILD)/$(1)/image.sum
	@rm -rf $$(@D); mkdir -p $$(@D)
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$$(@D) FLOW_INPUT=$(BUILD)/$(1)/$(ROUTED_STAGE_$(1))/$(1).def \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -no_init -exit flow/common/image.tcl \
	  > $$(@D)/image.log 2>&1 || { tail -n 20 $$(@D)/image.log; exit 1; }
	@touch $$@

# Global routing alone, from the clock tree stage's database: the routing
# stage up to the routes repaired on global parasitics, to judge a layout
# before detailed routing
$(BUILD)/$(1)/grt/done: $(BUILD)/$(1)/cts/done FORCE
	@rm -rf $$(@D); mkdir -p $$(@D)
	@echo "global routing of $(1)"
	$$(call stage_record,$$(@D))
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$$(@D) FLOW_SDC=$$(SDC_$(1)) FLOW_INPUT=$(BUILD)/$(1)/cts/$(1).odb FLOW_ROUTE_STOP=global \
	  $$(call pnr_run,flow/$(1)/route.tcl,$$(@D)/grt.log)
	@cat $$(@D)/summary.rpt
	@touch $$@

synth-$(1): $(BUILD)/$(1)/synth/done
grt-$(1): $(BUILD)/$(1)/grt/done
floorplan-$(1): $(BUILD)/$(1)/floorplan/done
pdn-$(1): $(BUILD)/$(1)/pdn/done
place-$(1): $(BUILD)/$(1)/place/done
cts-$(1): $(BUILD)/$(1)/cts/done
route-$(1): $(BUILD)/$(1)/route/done
eco-$(1): $(BUILD)/$(1)/eco/done
finish-$(1): $(BUILD)/$(1)/finish/done
image-$(1): $(BUILD)/$(1)/image/done
.PHONY: synth-$(1) grt-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) finish-$(1) image-$(1)

endef

$(foreach level,ldpc_core lawsonite_ldpc,$(eval $(call level_stages,$(level))))

# CLOCK BALANCE TRIM
# The top's buffer into the block's clock pin is sized on the routed top,
# where the levels' balance is measured on extracted parasitics.
$(BUILD)/lawsonite_ldpc/trim.sum: $(BUILD)/lawsonite_ldpc/eco/done $(BUILD)/ldpc_core/finish/done FORCE
	$(call content_stamp,$@,$(BUILD)/lawsonite_ldpc/eco/lawsonite_ldpc.odb $(sort $(SDC_FILES_lawsonite_ldpc)) $(TRIM_SCRIPTS) $(CORE_INSERTION) $(CORE_LIB_TYP) $(TRIM_CORE_FILES) $(TOOL_FILES))

$(BUILD)/lawsonite_ldpc/trim/done: $(BUILD)/lawsonite_ldpc/trim.sum
	@rm -rf $(@D); mkdir -p $(@D)
	@echo "clock balance trim of lawsonite_ldpc"
	$(call stage_record,$(@D))
	@FLOW_LEVEL=lawsonite_ldpc FLOW_RESULTS=$(@D) FLOW_SDC=$(SDC_lawsonite_ldpc) \
	  FLOW_INPUT=$(BUILD)/lawsonite_ldpc/eco/lawsonite_ldpc.odb FLOW_GRADE_SUFFIX=$(GRADE_SUFFIX_$(FLOW_GRADE)) \
	  FLOW_CORE_NETLIST=$(word 1,$(TRIM_CORE_FILES)) FLOW_CORE_SPEF=$(word 2,$(TRIM_CORE_FILES)) FLOW_STA=$(STA) \
	  $(call pnr_run,flow/lawsonite_ldpc/trim.tcl,$(@D)/trim.log)
	@cat $(@D)/trim.rpt
	@touch $@

trim-lawsonite_ldpc: $(BUILD)/lawsonite_ldpc/trim/done
.PHONY: trim-lawsonite_ldpc

# BLOCK VIEWS
# The abstract and one timing view a corner, each corner in a session of its
# own, so that each view holds its own corner's delays
$(BUILD)/ldpc_core/abstract.sum: $(BUILD)/ldpc_core/$(ROUTED_STAGE_ldpc_core)/done FORCE
	$(call content_stamp,$@,$(ROUTED_DB_ldpc_core) $(sort $(SDC_FILES_ldpc_core)) $(VIEW_SCRIPTS) $(TOOL_FILES))

$(BUILD)/ldpc_core/abstract/done: $(BUILD)/ldpc_core/abstract.sum
	@rm -rf $(@D); mkdir -p $(@D)
	@echo "views of ldpc_core"
	$(call stage_record,$(@D))
	@for corner in slow typ fast; do \
	  FLOW_LEVEL=ldpc_core FLOW_RESULTS=$(@D) FLOW_SDC=$(SDC_ldpc_core) FLOW_CORNER=$$corner \
	  FLOW_INPUT=$(ROUTED_DB_ldpc_core) \
	  $(call pnr_run,flow/common/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done
	@grep -h "insertion" $(@D)/views_*.log
	@touch $@

abstract: $(BUILD)/ldpc_core/abstract/done

# TOP VIEWS
include mk/views.mk

# TARGETS
synth:     $(addprefix synth-,$(LEVEL))
floorplan: $(addprefix floorplan-,$(LEVEL))
pdn:       $(addprefix pdn-,$(LEVEL))
place:     $(addprefix place-,$(LEVEL))
cts:       $(addprefix cts-,$(LEVEL))
grt:       $(addprefix grt-,$(LEVEL))
route:     $(addprefix route-,$(LEVEL))
eco:       $(addprefix eco-,$(LEVEL))
finish:    $(addprefix finish-,$(LEVEL))
views:     $(addprefix views-,$(LEVEL))
images:    $(addprefix image-,$(LEVEL))

# The floorplan rules need both placed levels, since utilization counts both
check-floorplan: place-ldpc_core place-lawsonite_ldpc
	python3 scripts/check_floorplan.py \
	  --core-def $(BUILD)/ldpc_core/place/ldpc_core.def \
	  --top-def $(BUILD)/lawsonite_ldpc/place/lawsonite_ldpc.def \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS) $(CORE_LEF),--lef $(lef))

# The same rules on the routed levels, whose wires the layer rule then sees
check-layout: finish-ldpc_core finish-lawsonite_ldpc
	python3 scripts/check_floorplan.py \
	  --core-def $(BUILD)/ldpc_core/final/ldpc_core.def \
	  --top-def $(BUILD)/lawsonite_ldpc/final/lawsonite_ldpc.def \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS) $(CORE_LEF),--lef $(lef))
	@$(MAKE) --no-print-directory check-pins

# README PICTURE
# A small picture of the routed block, committed as runs/ldpc_core.png
readme-image: $(BUILD)/ldpc_core/eco/done
	@mkdir -p $(BUILD)/readme
	@FLOW_LEVEL=ldpc_core FLOW_RESULTS=$(BUILD)/readme FLOW_INPUT=$(BUILD)/ldpc_core/eco/ldpc_core.def \
	  FLOW_IMAGE_PIXELS=480 \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -no_init -exit flow/common/image.tcl \
	  > $(BUILD)/readme/image.log 2>&1 || { tail -n 20 $(BUILD)/readme/image.log; exit 1; }
	cp $(BUILD)/readme/ldpc_core.png runs/ldpc_core.png

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/ldpc_core $(BUILD)/lawsonite_ldpc $(VIEWS)

FORCE:
include mk/checks.mk
include mk/unit.mk
include mk/power.mk
include mk/balance.mk
include mk/pins.mk
include mk/syndrome.mk
include mk/sram_model.mk
include mk/formal.mk
include tools/equiv.mk
include mk/signoff.mk
