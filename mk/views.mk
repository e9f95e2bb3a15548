# HAND-OFF VIEWS
# One folder for the chip with the layout, netlist, abstract, timing views and
# parasitics of both levels, the chip's constraints for each mode, the power
# intent and the IR maps. Every view is then read back by another program than
# the one that wrote it, and readback.txt holds the verdicts.
VIEWS_RELEASE := 1.6
VIEWS_THREADS ?= 4
STA           ?= sta
OPENROAD      ?= openroad

# The routed databases that the abstracts are written from
ROUTED_DB_ldpc_core      ?= $(BUILD)/ldpc_core/route/ldpc_core.odb
ROUTED_DB_lawsonite_ldpc ?= $(BUILD)/lawsonite_ldpc/route/lawsonite_ldpc.odb

# LEVELS
# Each level's final files, its abstract folder and the name of its DEF in
# sign-off's record. The sign-off runs, the top's power sources and the IR
# maps are those of the same layout. A run copied elsewhere before the next
# one empties its folder can be named here.
VIEWS                         := $(BUILD)/views
VIEWS_FINAL_ldpc_core         := $(BUILD)/ldpc_core/final
VIEWS_ABSTRACT_ldpc_core      := $(BUILD)/ldpc_core/abstract
VIEWS_RECORDED_ldpc_core      := build/ldpc_core/final/ldpc_core.def
VIEWS_SIGNOFF_ldpc_core       ?= build/signoff/ldpc_core$(SIGNOFF_SUFFIX)
VIEWS_FINAL_lawsonite_ldpc    := $(BUILD)/lawsonite_ldpc/final
VIEWS_ABSTRACT_lawsonite_ldpc := $(BUILD)/lawsonite_ldpc/abstract
VIEWS_FINISHED_lawsonite_ldpc := $(BUILD)/lawsonite_ldpc/finish/done
VIEWS_RECORDED_lawsonite_ldpc := build/lawsonite_ldpc/final/lawsonite_ldpc.def
VIEWS_SIGNOFF_lawsonite_ldpc  ?= build/signoff/lawsonite_ldpc$(SIGNOFF_SUFFIX)
VIEWS_TAPS                    ?= signoff/lawsonite_ldpc$(SIGNOFF_SUFFIX).toml
VIEWS_IR_MAPS                 ?= $(BUILD)/checks/ir_maps

# GRADES
# The one layout is signed off at 150 MHz and at the 6.0 ns grade. Each
# grade has its own constraints for each mode, its own sign-off runs and IR
# maps at 1.25 times its own peak; the views carry them all, named with the
# grade's suffix (none at 150 MHz, _6ns at 6.0 ns).
VIEWS_GRADE_SUFFIXES              := _150mhz _6ns
VIEWS_SIGNOFF_ldpc_core_6ns       ?= build/signoff/ldpc_core_6ns$(SIGNOFF_SUFFIX)
VIEWS_SIGNOFF_lawsonite_ldpc_6ns  ?= build/signoff/lawsonite_ldpc_6ns$(SIGNOFF_SUFFIX)
VIEWS_IR_MAPS_6ns                 ?= $(BUILD)/checks/ir_maps_6ns
# $(call views_suffix,suffix): the suffix as the names carry it, none at 150 MHz
views_suffix = $(filter-out _150mhz,$(1))

VIEWS_DEF_ldpc_core      := $(VIEWS_FINAL_ldpc_core)/ldpc_core.def
VIEWS_DEF_lawsonite_ldpc := $(VIEWS_FINAL_lawsonite_ldpc)/lawsonite_ldpc.def
VIEWS_WORK  := $(VIEWS)_work
VIEWS_FAULT := $(VIEWS)_fault
VIEWS_UPF   := upf/lawsonite_ldpc.upf

# The power sequencer's isolate output is its isolate_q flop in the final netlist
VIEWS_ISOLATION_PIN := u_power_seq.isolate_q$$_DFF_P_/Q

VIEWS_MODES_ldpc_core      := func scan_shift
VIEWS_MODES_lawsonite_ldpc := func decoder_off scan_shift

# The chip's process and temperature monitor stands in the top's northeast
# corner, so Metal1 to Metal5 stay free there
VIEWS_KEEPOUT_UM := 350

# Sign-off has three RC corners from the kit's one set of extraction rules:
# capacitance 12% over and under nominal, resistance nominal
VIEWS_RC_SCALE := slow=1.12 typ=1 fast=0.88

# Sign-off times the cells with the flow platform's Liberty (revision 0.1.3),
# the layout flow with the kit's (0.1.4), and on the r07 top they differ by
# 0.14 ns. The constraints are checked with the platform's, so that they are
# the only difference to sign-off.
VIEWS_CELL_LIB_SLOW ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_CELL_LIB_FAST ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# One reference pin serves both corners in the views' constraints, where
# sign-off picks one a corner; on the r07 top that cost 0.3 ps of hold.
VIEWS_SDC_TOLERANCE := 0.010

views_libs_slow = $(VIEWS_CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) $(if $(filter lawsonite_ldpc,$(1)),$(VIEWS)/ldpc_core_slow.lib)
views_libs_fast = $(VIEWS_CELL_LIB_FAST) $(MACRO_LIBS_FAST) $(if $(filter lawsonite_ldpc,$(1)),$(VIEWS)/ldpc_core_fast.lib)

VIEWS_GATHER_SCRIPTS := scripts/views_lef.py scripts/views_spef.tcl scripts/views_spef.py scripts/views_sdc.tcl
VIEWS_CHECK_SCRIPTS  := scripts/views_gds.py scripts/views_netlist.tcl scripts/views_upf.tcl scripts/views_lef.py \
                        scripts/views_liberty.tcl scripts/views_liberty.py scripts/views_spef.py \
                        scripts/views_signoff.py scripts/views_sdc_check.tcl scripts/views_ir.py

.PHONY: views-ldpc_core views-lawsonite_ldpc views-readback views-fault

# TOP ABSTRACT
# The abstract and one timing view a corner, each corner in a session of its
# own, as for the block
$(BUILD)/lawsonite_ldpc/abstract.sum: $(BUILD)/lawsonite_ldpc/finish/done FORCE
	$(call content_stamp,$@,$(ROUTED_DB_lawsonite_ldpc) $(sort $(SDC_FILES_lawsonite_ldpc)) $(VIEW_SCRIPTS) $(TOOL_FILES))

$(BUILD)/lawsonite_ldpc/abstract/done: $(BUILD)/lawsonite_ldpc/abstract.sum
	@rm -rf $(@D); mkdir -p $(@D)
	@echo "views of lawsonite_ldpc"
	$(call stage_record,$(@D))
	@for corner in slow typ fast; do \
	  FLOW_LEVEL=lawsonite_ldpc FLOW_RESULTS=$(@D) FLOW_SDC=$(SDC_lawsonite_ldpc) FLOW_CORNER=$$corner \
	  FLOW_INPUT=$(ROUTED_DB_lawsonite_ldpc) \
	  $(call pnr_run,flow/common/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done
	@grep -h "insertion" $(@D)/views_*.log
	@touch $@

# GATHERING
# The GDS and netlists come from the finish stage, the abstracts from the
# routed database. The SPEF is OpenROAD's extraction of the final DEF, as in
# sign-off, because the layout tool's own read 4% more capacitance on the r07
# top. The top's abstract loses the keep-out from its Metal1 to Metal5
# obstructions.
# $(call resolve_sdc,level,mode,grade suffix)
define resolve_sdc
@FLOW_LEVEL=$(1) VIEWS_MODE=$(2) VIEWS_GRADE_SUFFIX=$(3) FLOW_INPUT=$(VIEWS_DEF_$(1)) \
	  VIEWS_LIBS_SLOW="$(call views_libs_slow,$(1))" VIEWS_LIBS_FAST="$(call views_libs_fast,$(1))" \
	  VIEWS_SPEF_SLOW=$(VIEWS)/$(1)_slow.spef VIEWS_SPEF_FAST=$(VIEWS)/$(1)_fast.spef VIEWS_OUT=$(VIEWS)/$(1)$(3).$(2).sdc \
	  $(OPENROAD) -threads $(VIEWS_THREADS) -no_init -no_splash -exit scripts/views_sdc.tcl \
	  > $(VIEWS_WORK)/sdc_$(1)$(3)_$(2).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/sdc_$(1)$(3)_$(2).log; exit 1; }
@test -s $(VIEWS)/$(1)$(3).$(2).sdc

endef

define gather_level
@cp $(VIEWS_FINAL_$(1))/$(1).gds $(VIEWS_FINAL_$(1))/$(1).v $(VIEWS)/
@cp $(foreach corner,slow typ fast,$(VIEWS_ABSTRACT_$(1))/$(1)_$(corner).lib) $(VIEWS)/

endef

define extract_level
@FLOW_LEVEL=$(1) FLOW_INPUT=$(VIEWS_DEF_$(1)) FLOW_RESULTS=$(VIEWS_WORK) \
	  $(OPENROAD) -threads $(VIEWS_THREADS) -no_init -no_splash -exit scripts/views_spef.tcl \
	  > $(VIEWS_WORK)/spef_$(1).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/spef_$(1).log; exit 1; }
@python3 scripts/views_spef.py corners --nominal $(VIEWS_WORK)/$(1)_nominal.spef \
	  --out-prefix $(VIEWS)/$(1) --scale $(VIEWS_RC_SCALE)

endef

# The IR maps are made apart from the views, so their folder is checked first.
$(VIEWS)/gathered: $(BUILD)/ldpc_core/abstract/done $(VIEWS_ABSTRACT_lawsonite_ldpc)/done \
                   $(BUILD)/ldpc_core/finish/done $(VIEWS_FINISHED_lawsonite_ldpc) \
                   $(sort $(wildcard constraints/*.sdc)) $(VIEWS_UPF) $(VIEWS_GATHER_SCRIPTS)
	@test -s $(VIEWS_IR_MAPS)/report.txt || { echo "no IR maps in $(VIEWS_IR_MAPS): make those of the release $(VIEWS_RELEASE)" \
	  "top there, or name their folder with VIEWS_IR_MAPS"; exit 1; }
	@test -s $(VIEWS_IR_MAPS_6ns)/report.txt || { echo "no IR maps of the 6.0 ns grade in $(VIEWS_IR_MAPS_6ns): make those" \
	  "of the release $(VIEWS_RELEASE) top there, or name their folder with VIEWS_IR_MAPS_6ns"; exit 1; }
	@rm -rf $(VIEWS) $(VIEWS_WORK)
	@mkdir -p $(VIEWS)/ir_maps $(VIEWS)/ir_maps_6ns $(VIEWS_WORK)
	@echo "hand-off views of release $(VIEWS_RELEASE) in $(VIEWS)"
	$(call stage_record,$(VIEWS))

	$(foreach level,ldpc_core lawsonite_ldpc,$(call gather_level,$(level)))
	@cp $(VIEWS_ABSTRACT_ldpc_core)/ldpc_core.lef $(VIEWS)/
	@{ echo "# Written by make views from $(VIEWS_UPF), with the isolation signal named as in the final netlist"; \
	   sed 's|-isolation_signal u_power_seq/isolate |-isolation_signal {$(VIEWS_ISOLATION_PIN)} |' $(VIEWS_UPF); \
	 } > $(VIEWS)/lawsonite_ldpc.upf
	@grep -q -F '$(VIEWS_ISOLATION_PIN)' $(VIEWS)/lawsonite_ldpc.upf

	@python3 scripts/views_lef.py cut --lef $(VIEWS_ABSTRACT_lawsonite_ldpc)/lawsonite_ldpc.lef \
	  --keepout $(VIEWS_KEEPOUT_UM) --out $(VIEWS)/lawsonite_ldpc.lef

	$(foreach level,ldpc_core lawsonite_ldpc,$(call extract_level,$(level)))
	@rm -f $(VIEWS_WORK)/*_nominal.spef

	$(foreach grade,$(VIEWS_GRADE_SUFFIXES),$(foreach level,ldpc_core lawsonite_ldpc,$(foreach mode,$(VIEWS_MODES_$(level)),$(call resolve_sdc,$(level),$(mode),$(call views_suffix,$(grade))))))
	@cp $(VIEWS_IR_MAPS)/*.png $(VIEWS_IR_MAPS)/*.voltage.csv $(VIEWS_IR_MAPS)/report.txt $(VIEWS)/ir_maps/ \
	  || { echo "IR maps incomplete in $(VIEWS_IR_MAPS)"; exit 1; }
	@cp $(VIEWS_IR_MAPS_6ns)/*.png $(VIEWS_IR_MAPS_6ns)/*.voltage.csv $(VIEWS_IR_MAPS_6ns)/report.txt $(VIEWS)/ir_maps_6ns/ \
	  || { echo "IR maps incomplete in $(VIEWS_IR_MAPS_6ns)"; exit 1; }
	@touch $@

# READ-BACK
# $(call readback,name,view,command): the command writes readback/NAME.log,
# whose last 'summary:' line is its result. A pass needs exit code 0 and that
# line, and a failure does not stop the next check.
readback = ( $(3) ) > /dev/null 2>&1; status=$$?; \
	summary=$$(grep -h '^summary: ' $(VIEWS)/readback/$(1).log 2>/dev/null | tail -n 1 | cut -c 10-); \
	if test $$status -eq 0 && test -n "$$summary"; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%s  %-40s %s\n' $$verdict '$(2)' "$${summary:-exit code $$status and no summary, see readback/$(1).log}" \
	  | tee -a $(VIEWS)/readback/verdicts.txt

# $(call sdc_readback,level,mode,corner,grade suffix), against the sign-off run of the level at that grade
define sdc_readback
@$(call readback,sdc_$(1)$(4)_$(2)_$(3),$(1)$(4).$(2).sdc at $(3),VIEWS_LEVEL=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) \
	  VIEWS_SDC=$(VIEWS)/$(1)$(4).$(2).sdc VIEWS_NETLIST=$(VIEWS)/$(1).v VIEWS_SPEF=$(VIEWS)/$(1)_$(3).spef \
	  VIEWS_LIBS="$(call views_libs_$(3),$(1))" VIEWS_TOLERANCE=$(VIEWS_SDC_TOLERANCE) \
	  VIEWS_EXPECTED=$$(awk '$$1 == "$(2)" && $$2 == "$(3)" { print $$3 }' $(VIEWS)/readback/signoff_$(1)$(4).txt) \
	  $(STA) -threads $(VIEWS_THREADS) -no_init -no_splash -exit scripts/views_sdc_check.tcl \
	  > $(VIEWS)/readback/sdc_$(1)$(4)_$(2)_$(3).log 2>&1)

endef

define liberty_readback
@$(call readback,liberty_$(1),$(1)_slow/typ/fast.lib,{ \
	  VIEWS_LIBS="$(VIEWS)/$(1)_slow.lib $(VIEWS)/$(1)_typ.lib $(VIEWS)/$(1)_fast.lib" \
	    $(STA) -no_init -no_splash -exit scripts/views_liberty.tcl \
	  && python3 scripts/views_liberty.py --level $(1) --lef $(VIEWS)/$(1).lef \
	    --lib slow=$(VIEWS)/$(1)_slow.lib typ=$(VIEWS)/$(1)_typ.lib fast=$(VIEWS)/$(1)_fast.lib \
	    --session-log $(foreach corner,slow typ fast,$(VIEWS_ABSTRACT_$(1))/views_$(corner).log); \
	  } > $(VIEWS)/readback/liberty_$(1).log 2>&1)

endef

define spef_readback
@$(call readback,spef_$(1),$(1)_slow/typ/fast.spef,python3 scripts/views_spef.py check --level $(1) \
	  --spef slow=$(VIEWS)/$(1)_slow.spef typ=$(VIEWS)/$(1)_typ.spef fast=$(VIEWS)/$(1)_fast.spef \
	  --scale $(VIEWS_RC_SCALE) --signoff $(VIEWS_SIGNOFF_$(1)) > $(VIEWS)/readback/spef_$(1).log 2>&1)

endef

$(VIEWS)/done: $(VIEWS)/gathered $(VIEWS_CHECK_SCRIPTS)
	@rm -rf $(VIEWS)/readback $(VIEWS)/readback.txt
	@mkdir -p $(VIEWS)/readback
	@echo "read-back of the views"

	@$(call readback,gds_lawsonite_ldpc,lawsonite_ldpc.gds,klayout -b -r scripts/views_gds.py \
	  -rd gds=$(VIEWS)/lawsonite_ldpc.gds -rd die_def=$(VIEWS_DEF_lawsonite_ldpc) \
	  -rd top=lawsonite_ldpc -rd block=ldpc_core -rd block_gds=$(VIEWS)/ldpc_core.gds -rd keepout=$(VIEWS_KEEPOUT_UM) \
	  > $(VIEWS)/readback/gds_lawsonite_ldpc.log 2>&1)
	@$(call readback,gds_ldpc_core,ldpc_core.gds,klayout -b -r scripts/views_gds.py \
	  -rd gds=$(VIEWS)/ldpc_core.gds -rd die_def=$(VIEWS_DEF_ldpc_core) -rd top=ldpc_core \
	  > $(VIEWS)/readback/gds_ldpc_core.log 2>&1)

	@$(call readback,netlist_ldpc_core,ldpc_core.v,VIEWS_LEVEL=ldpc_core VIEWS_NETLISTS=$(VIEWS)/ldpc_core.v \
	  VIEWS_DEF=$(VIEWS_DEF_ldpc_core) VIEWS_LIBS="$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)" \
	  $(STA) -no_init -no_splash -exit scripts/views_netlist.tcl > $(VIEWS)/readback/netlist_ldpc_core.log 2>&1)
	@$(call readback,netlist_lawsonite_ldpc,lawsonite_ldpc.v with ldpc_core.v,VIEWS_LEVEL=lawsonite_ldpc \
	  VIEWS_NETLISTS="$(VIEWS)/ldpc_core.v $(VIEWS)/lawsonite_ldpc.v" \
	  VIEWS_DEF=$(VIEWS_DEF_lawsonite_ldpc) VIEWS_LIBS="$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)" \
	  $(STA) -no_init -no_splash -exit scripts/views_netlist.tcl > $(VIEWS)/readback/netlist_lawsonite_ldpc.log 2>&1)

	@$(call readback,upf,lawsonite_ldpc.upf,FLOW_LEVEL=lawsonite_ldpc FLOW_INPUT=$(VIEWS)/lawsonite_ldpc.v \
	  FLOW_UPF=$(VIEWS)/lawsonite_ldpc.upf FLOW_LEF=$(VIEWS)/lawsonite_ldpc.lef \
	  $(call pnr_run,scripts/views_upf.tcl,$(VIEWS)/readback/upf.log))

	@$(call readback,lef_lawsonite_ldpc,lawsonite_ldpc.lef,python3 scripts/views_lef.py check \
	  --lef $(VIEWS)/lawsonite_ldpc.lef --level lawsonite_ldpc --netlist $(VIEWS)/lawsonite_ldpc.v \
	  --supply VDD VDD_DEC VSS --supply-layer TopMetal2 --taps $(VIEWS_TAPS) --keepout $(VIEWS_KEEPOUT_UM) \
	  --def $(VIEWS_DEF_lawsonite_ldpc) > $(VIEWS)/readback/lef_lawsonite_ldpc.log 2>&1 \
	  && python3 scripts/pin_table.py check --level lawsonite_ldpc --table $(PIN_TABLE_lawsonite_ldpc) \
	  --view $(VIEWS)/lawsonite_ldpc.lef >> $(VIEWS)/readback/lef_lawsonite_ldpc.log 2>&1)
	@$(call readback,lef_ldpc_core,ldpc_core.lef,python3 scripts/views_lef.py check \
	  --lef $(VIEWS)/ldpc_core.lef --level ldpc_core --netlist $(VIEWS)/ldpc_core.v \
	  --supply VDD_DEC VSS --supply-layer TopMetal1 > $(VIEWS)/readback/lef_ldpc_core.log 2>&1 \
	  && python3 scripts/pin_table.py check --level ldpc_core --table $(PIN_TABLE_ldpc_core) \
	  --view $(VIEWS)/ldpc_core.lef >> $(VIEWS)/readback/lef_ldpc_core.log 2>&1)

	$(foreach level,ldpc_core lawsonite_ldpc,$(call liberty_readback,$(level)))
	$(foreach level,ldpc_core lawsonite_ldpc,$(call spef_readback,$(level)))

	@$(call readback,signoff_ldpc_core,sign-off run of ldpc_core,python3 scripts/views_signoff.py \
	  --level ldpc_core --run $(VIEWS_SIGNOFF_ldpc_core) --modes $(VIEWS_MODES_ldpc_core) \
	  --same $(VIEWS_RECORDED_ldpc_core)=$(VIEWS_DEF_ldpc_core) \
	  --cell-lib slow=$(VIEWS_CELL_LIB_SLOW) fast=$(VIEWS_CELL_LIB_FAST) --out $(VIEWS)/readback/signoff_ldpc_core.txt \
	  > $(VIEWS)/readback/signoff_ldpc_core.log 2>&1)
	@$(call readback,signoff_lawsonite_ldpc,sign-off run of lawsonite_ldpc,python3 scripts/views_signoff.py \
	  --level lawsonite_ldpc --run $(VIEWS_SIGNOFF_lawsonite_ldpc) --modes $(VIEWS_MODES_lawsonite_ldpc) \
	  --same $(VIEWS_RECORDED_lawsonite_ldpc)=$(VIEWS_DEF_lawsonite_ldpc) \
	    build/ldpc_core/abstract/ldpc_core.lef=$(BUILD)/ldpc_core/abstract/ldpc_core.lef \
	    build/ldpc_core/abstract/ldpc_core_slow.lib=$(VIEWS)/ldpc_core_slow.lib \
	    build/ldpc_core/abstract/ldpc_core_fast.lib=$(VIEWS)/ldpc_core_fast.lib \
	  --cell-lib slow=$(VIEWS_CELL_LIB_SLOW) fast=$(VIEWS_CELL_LIB_FAST) \
	  --out $(VIEWS)/readback/signoff_lawsonite_ldpc.txt > $(VIEWS)/readback/signoff_lawsonite_ldpc.log 2>&1)
	@$(call readback,signoff_ldpc_core_6ns,sign-off run of ldpc_core at 6.0 ns,python3 scripts/views_signoff.py \
	  --level ldpc_core --run $(VIEWS_SIGNOFF_ldpc_core_6ns) --modes $(VIEWS_MODES_ldpc_core) \
	  --same $(VIEWS_RECORDED_ldpc_core)=$(VIEWS_DEF_ldpc_core) \
	  --cell-lib slow=$(VIEWS_CELL_LIB_SLOW) fast=$(VIEWS_CELL_LIB_FAST) --out $(VIEWS)/readback/signoff_ldpc_core_6ns.txt \
	  > $(VIEWS)/readback/signoff_ldpc_core_6ns.log 2>&1)
	@$(call readback,signoff_lawsonite_ldpc_6ns,sign-off run of lawsonite_ldpc at 6.0 ns,python3 scripts/views_signoff.py \
	  --level lawsonite_ldpc --run $(VIEWS_SIGNOFF_lawsonite_ldpc_6ns) --modes $(VIEWS_MODES_lawsonite_ldpc) \
	  --same $(VIEWS_RECORDED_lawsonite_ldpc)=$(VIEWS_DEF_lawsonite_ldpc) \
	    build/ldpc_core/abstract/ldpc_core.lef=$(BUILD)/ldpc_core/abstract/ldpc_core.lef \
	    build/ldpc_core/abstract/ldpc_core_slow.lib=$(VIEWS)/ldpc_core_slow.lib \
	    build/ldpc_core/abstract/ldpc_core_fast.lib=$(VIEWS)/ldpc_core_fast.lib \
	  --cell-lib slow=$(VIEWS_CELL_LIB_SLOW) fast=$(VIEWS_CELL_LIB_FAST) \
	  --out $(VIEWS)/readback/signoff_lawsonite_ldpc_6ns.txt > $(VIEWS)/readback/signoff_lawsonite_ldpc_6ns.log 2>&1)

	$(foreach grade,$(VIEWS_GRADE_SUFFIXES),$(foreach level,ldpc_core lawsonite_ldpc,$(foreach mode,$(VIEWS_MODES_$(level)),$(foreach corner,slow fast,$(call sdc_readback,$(level),$(mode),$(corner),$(call views_suffix,$(grade)))))))
	@$(call readback,ir_maps,ir_maps/,python3 scripts/views_ir.py --maps $(VIEWS)/ir_maps \
	  --def ldpc_core=$(VIEWS_DEF_ldpc_core) lawsonite_ldpc=$(VIEWS_DEF_lawsonite_ldpc) \
	  --rails VDD VDD_DEC > $(VIEWS)/readback/ir_maps.log 2>&1)
	@$(call readback,ir_maps_6ns,ir_maps_6ns/,python3 scripts/views_ir.py --maps $(VIEWS)/ir_maps_6ns \
	  --def ldpc_core=$(VIEWS_DEF_ldpc_core) lawsonite_ldpc=$(VIEWS_DEF_lawsonite_ldpc) \
	  --rails VDD VDD_DEC > $(VIEWS)/readback/ir_maps_6ns.log 2>&1)

	@{ echo "Hand-off views of release $(VIEWS_RELEASE) in $(VIEWS), read back $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	   echo "commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --short)" || echo ' with uncommitted changes')"; \
	   echo "layout: $(VIEWS_DEF_ldpc_core) sha256 $$(sha256sum < $(VIEWS_DEF_ldpc_core) | cut -c 1-12)"; \
	   echo "        $(VIEWS_DEF_lawsonite_ldpc) sha256 $$(sha256sum < $(VIEWS_DEF_lawsonite_ldpc) | cut -c 1-12)"; \
	   echo "abstracts: $(VIEWS_ABSTRACT_ldpc_core) and $(VIEWS_ABSTRACT_lawsonite_ldpc)"; \
	   echo "sign-off runs: $(VIEWS_SIGNOFF_ldpc_core) and $(VIEWS_SIGNOFF_lawsonite_ldpc) at 150 MHz,"; \
	   echo "               $(VIEWS_SIGNOFF_ldpc_core_6ns) and $(VIEWS_SIGNOFF_lawsonite_ldpc_6ns) at 6.0 ns"; \
	   echo "IR maps: $(VIEWS_IR_MAPS) at 150 MHz, $(VIEWS_IR_MAPS_6ns) at 6.0 ns"; \
	   echo; \
	   cat $(VIEWS)/readback/verdicts.txt; \
	   echo; \
	   echo "gds      KLayout reads it: one top cell, the outline equal to the DEF die; at the top ldpc_core placed"; \
	   echo "         once and equal to ldpc_core.gds, and no Metal1 to Metal5 shape in the keep-out"; \
	   echo "netlist  the timer links it with every cell from Liberty (no black box), cells counted against the DEF"; \
	   echo "         less its fillers"; \
	   echo "upf      the layout tool's read_upf on the top's netlist, then every domain element, isolation signal,"; \
	   echo "         clamp instance and isolation cell looked up, and the supply ports against the LEF's supply pins"; \
	   echo "lef      pins with use and layer against the netlist's ports; VDD, VDD_DEC and VSS of the top on"; \
	   echo "         TopMetal2 at the power sources of $(VIEWS_TAPS); no Metal1 to Metal5 obstruction or pin in"; \
	   echo "         the $(VIEWS_KEEPOUT_UM) x $(VIEWS_KEEPOUT_UM) um keep-out, which must equal the layout's blockages;"; \
	   echo "         every pin's name, layer, centre and size against the level's pin table (flow/LEVEL/pins.csv)"; \
	   echo "liberty  the timer reads each corner; name, voltage and temperature of its corner, pins against the LEF,"; \
	   echo "         insertion delay (clock-tree path at the least input slew, fast/typ/slow) rising with the corner"; \
	   echo "spef     design, nets and capacitance unit of each corner against sign-off's own files"; \
	   echo "sign-off the run's record names this DEF by its hash, and it timed the cells with the same Liberty"; \
	   echo "sdc      read alone in a fresh timer session with the views' netlist and SPEF of the corner: worst setup"; \
	   echo "         at slow and hold at fast within $(VIEWS_SDC_TOLERANCE) ns of sign-off's figure for the mode, at"; \
	   echo "         150 MHz (LEVEL.MODE.sdc) against the 150 MHz runs and at 6.0 ns (LEVEL_6ns.MODE.sdc) against"; \
	   echo "         the 6.0 ns runs"; \
	   echo "ir_maps  PNGs decoded, per-node files parsed against the DEF's instances, the maps' own report at"; \
	   echo "         1.25 times the peak power and passing"; \
	   echo; \
	   echo "$$(grep -c '^PASS' $(VIEWS)/readback/verdicts.txt) of $$(grep -c '' $(VIEWS)/readback/verdicts.txt) read-backs pass"; \
	 } > $(VIEWS)/readback.txt
	@grep -q '^FAIL' $(VIEWS)/readback/verdicts.txt && echo "READBACK FAIL" >> $(VIEWS)/readback.txt \
	  || echo "READBACK PASS" >> $(VIEWS)/readback.txt
	@tail -n 2 $(VIEWS)/readback.txt
	@! grep -q '^FAIL' $(VIEWS)/readback/verdicts.txt
	@touch $@

views-ldpc_core: $(BUILD)/ldpc_core/abstract/done
views-lawsonite_ldpc: $(VIEWS)/done

# The read-back alone, on views gathered before
views-readback:
	@rm -f $(VIEWS)/done
	@$(MAKE) --no-print-directory $(VIEWS)/done -o $(VIEWS)/gathered

# NEGATIVE CONTROLS
# Each read-back must fail on a bad copy of its view, and for the planted
# reason. $(call views_fault,name,what fails,log pattern,command writing the log)
views_fault = ( $(4) ) > /dev/null 2>&1 && { echo "$(2) passed its read-back"; exit 1; }; \
	grep -q '$(3)' $(VIEWS_FAULT)/$(1).log \
	  || { echo "$(2) failed for another reason"; tail -n 5 $(VIEWS_FAULT)/$(1).log; exit 1; }; \
	echo "$(1): $(2) fails: $$(grep -h '^summary: ' $(VIEWS_FAULT)/$(1).log | tail -n 1 | cut -c 10-)"

views-fault: $(VIEWS)/gathered
	@rm -rf $(VIEWS_FAULT)
	@mkdir -p $(VIEWS_FAULT)
	@python3 scripts/views_signoff.py --level lawsonite_ldpc --run $(VIEWS_SIGNOFF_lawsonite_ldpc) \
	  --modes $(VIEWS_MODES_lawsonite_ldpc) --same $(VIEWS_RECORDED_lawsonite_ldpc)=$(VIEWS_DEF_lawsonite_ldpc) \
	  --cell-lib slow=$(VIEWS_CELL_LIB_SLOW) fast=$(VIEWS_CELL_LIB_FAST) --out $(VIEWS_FAULT)/signoff_lawsonite_ldpc.txt \
	  > $(VIEWS_FAULT)/signoff.log 2>&1 || { echo "the faults need sign-off's figures of this layout"; tail -n 3 $(VIEWS_FAULT)/signoff.log; exit 1; }

	@$(call views_fault,lef_keepout,the abstract before the keep-out cut,reaches into the keep-out,\
	  python3 scripts/views_lef.py check --lef $(VIEWS_ABSTRACT_lawsonite_ldpc)/lawsonite_ldpc.lef \
	  --level lawsonite_ldpc --netlist $(VIEWS)/lawsonite_ldpc.v --supply VDD VDD_DEC VSS --supply-layer TopMetal2 \
	  --keepout $(VIEWS_KEEPOUT_UM) > $(VIEWS_FAULT)/lef_keepout.log 2>&1)

	@sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS)/lawsonite_ldpc.func.sdc \
	  > $(VIEWS_FAULT)/lawsonite_ldpc.func.sdc
	@! cmp -s $(VIEWS)/lawsonite_ldpc.func.sdc $(VIEWS_FAULT)/lawsonite_ldpc.func.sdc
	@$(call views_fault,sdc_reference,func constraints without their reference pins,off by,\
	  VIEWS_LEVEL=lawsonite_ldpc VIEWS_MODE=func VIEWS_CORNER=fast VIEWS_SDC=$(VIEWS_FAULT)/lawsonite_ldpc.func.sdc \
	  VIEWS_NETLIST=$(VIEWS)/lawsonite_ldpc.v VIEWS_SPEF=$(VIEWS)/lawsonite_ldpc_fast.spef \
	  VIEWS_LIBS="$(call views_libs_fast,lawsonite_ldpc)" VIEWS_TOLERANCE=$(VIEWS_SDC_TOLERANCE) \
	  VIEWS_EXPECTED=$$(awk '$$1 == "func" && $$2 == "fast" { print $$3 }' $(VIEWS_FAULT)/signoff_lawsonite_ldpc.txt) \
	  $(STA) -no_init -no_splash -exit scripts/views_sdc_check.tcl > $(VIEWS_FAULT)/sdc_reference.log 2>&1)

	@python3 scripts/views_signoff.py --level lawsonite_ldpc --run $(VIEWS_SIGNOFF_lawsonite_ldpc_6ns) \
	  --modes $(VIEWS_MODES_lawsonite_ldpc) --same $(VIEWS_RECORDED_lawsonite_ldpc)=$(VIEWS_DEF_lawsonite_ldpc) \
	  --cell-lib slow=$(VIEWS_CELL_LIB_SLOW) fast=$(VIEWS_CELL_LIB_FAST) --out $(VIEWS_FAULT)/signoff_lawsonite_ldpc_6ns.txt \
	  > $(VIEWS_FAULT)/signoff_6ns.log 2>&1 || { echo "the faults need the 6.0 ns sign-off's figures of this layout"; tail -n 3 $(VIEWS_FAULT)/signoff_6ns.log; exit 1; }
	@$(call views_fault,sdc_grade,the 150 MHz func constraints read against the 6.0 ns sign-off,off by,\
	  VIEWS_LEVEL=lawsonite_ldpc VIEWS_MODE=func VIEWS_CORNER=slow VIEWS_SDC=$(VIEWS)/lawsonite_ldpc.func.sdc \
	  VIEWS_NETLIST=$(VIEWS)/lawsonite_ldpc.v VIEWS_SPEF=$(VIEWS)/lawsonite_ldpc_slow.spef \
	  VIEWS_LIBS="$(call views_libs_slow,lawsonite_ldpc)" VIEWS_TOLERANCE=$(VIEWS_SDC_TOLERANCE) \
	  VIEWS_EXPECTED=$$(awk '$$1 == "func" && $$2 == "slow" { print $$3 }' $(VIEWS_FAULT)/signoff_lawsonite_ldpc_6ns.txt) \
	  $(STA) -no_init -no_splash -exit scripts/views_sdc_check.tcl > $(VIEWS_FAULT)/sdc_grade.log 2>&1)

	@{ echo "source $(SDC_HELPER_DIR)/sdc.tcl"; cat $(VIEWS)/lawsonite_ldpc.func.sdc; } > $(VIEWS_FAULT)/sourcing.sdc
	@$(call views_fault,sdc_source,constraints that source the helper,holds a source command,\
	  VIEWS_LEVEL=lawsonite_ldpc VIEWS_MODE=func VIEWS_CORNER=fast VIEWS_SDC=$(VIEWS_FAULT)/sourcing.sdc \
	  VIEWS_NETLIST=$(VIEWS)/lawsonite_ldpc.v VIEWS_SPEF=$(VIEWS)/lawsonite_ldpc_fast.spef \
	  VIEWS_LIBS="$(call views_libs_fast,lawsonite_ldpc)" VIEWS_TOLERANCE=$(VIEWS_SDC_TOLERANCE) VIEWS_EXPECTED=0 \
	  $(STA) -no_init -no_splash -exit scripts/views_sdc_check.tcl > $(VIEWS_FAULT)/sdc_source.log 2>&1)

	@$(call views_fault,gds_top,the block's GDS in place of the top's,top cells are ldpc_core,\
	  klayout -b -r scripts/views_gds.py -rd gds=$(VIEWS)/ldpc_core.gds \
	  -rd die_def=$(VIEWS_DEF_lawsonite_ldpc) -rd top=lawsonite_ldpc -rd block=ldpc_core \
	  -rd block_gds=$(VIEWS)/ldpc_core.gds -rd keepout=$(VIEWS_KEEPOUT_UM) > $(VIEWS_FAULT)/gds_top.log 2>&1)

	@sed '0,/^ *sg13g2_buf_2 /s//  sg13g2_buf_99 /' $(VIEWS)/lawsonite_ldpc.v > $(VIEWS_FAULT)/lawsonite_ldpc.v
	@! cmp -s $(VIEWS)/lawsonite_ldpc.v $(VIEWS_FAULT)/lawsonite_ldpc.v
	@$(call views_fault,netlist_cell,a netlist with a cell that no library holds,does not link,\
	  VIEWS_LEVEL=lawsonite_ldpc VIEWS_NETLISTS="$(VIEWS)/ldpc_core.v $(VIEWS_FAULT)/lawsonite_ldpc.v" \
	  VIEWS_DEF=$(VIEWS_DEF_lawsonite_ldpc) VIEWS_LIBS="$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)" \
	  $(STA) -no_init -no_splash -exit scripts/views_netlist.tcl > $(VIEWS_FAULT)/netlist_cell.log 2>&1)

	@sed 's/-elements {u_core}/-elements {u_decoder}/' $(VIEWS)/lawsonite_ldpc.upf > $(VIEWS_FAULT)/lawsonite_ldpc.upf
	@! cmp -s $(VIEWS)/lawsonite_ldpc.upf $(VIEWS_FAULT)/lawsonite_ldpc.upf
	@$(call views_fault,upf_element,a power domain of an instance that the netlist lacks,no instance u_decoder,\
	  FLOW_LEVEL=lawsonite_ldpc FLOW_INPUT=$(VIEWS)/lawsonite_ldpc.v FLOW_UPF=$(VIEWS_FAULT)/lawsonite_ldpc.upf \
	  FLOW_LEF=$(VIEWS)/lawsonite_ldpc.lef $(call pnr_run,scripts/views_upf.tcl,$(VIEWS_FAULT)/upf_element.log))

	@$(call views_fault,liberty_corner,the slow view in place of the fast one,not the fast corner,\
	  python3 scripts/views_liberty.py --level lawsonite_ldpc --lef $(VIEWS)/lawsonite_ldpc.lef \
	  --lib slow=$(VIEWS)/lawsonite_ldpc_slow.lib typ=$(VIEWS)/lawsonite_ldpc_typ.lib \
	  fast=$(VIEWS)/lawsonite_ldpc_slow.lib > $(VIEWS_FAULT)/liberty_corner.log 2>&1)

	@$(call views_fault,spef_corner,the nominal parasitics in place of the slow ones,not 1.12,\
	  python3 scripts/views_spef.py check --level lawsonite_ldpc --spef slow=$(VIEWS)/lawsonite_ldpc_typ.spef \
	  typ=$(VIEWS)/lawsonite_ldpc_typ.spef fast=$(VIEWS)/lawsonite_ldpc_fast.spef --scale $(VIEWS_RC_SCALE) \
	  --signoff $(VIEWS_SIGNOFF_lawsonite_ldpc) > $(VIEWS_FAULT)/spef_corner.log 2>&1)

	@$(call views_fault,signoff_layout,a sign-off run held to the block's DEF,judged another layout,\
	  python3 scripts/views_signoff.py --level lawsonite_ldpc --run $(VIEWS_SIGNOFF_lawsonite_ldpc) \
	  --modes $(VIEWS_MODES_lawsonite_ldpc) \
	  --same $(VIEWS_RECORDED_lawsonite_ldpc)=$(VIEWS_DEF_ldpc_core) \
	  --cell-lib slow=$(VIEWS_CELL_LIB_SLOW) fast=$(VIEWS_CELL_LIB_FAST) --out $(VIEWS_FAULT)/signoff_block_def.txt \
	  > $(VIEWS_FAULT)/signoff_layout.log 2>&1)

	@mkdir -p $(VIEWS_FAULT)/ir_maps
	@cp $(VIEWS)/ir_maps/* $(VIEWS_FAULT)/ir_maps/
	@head -c 3000 $(VIEWS)/ir_maps/ldpc_core.VDD_DEC.png > $(VIEWS_FAULT)/ir_maps/ldpc_core.VDD_DEC.png
	@$(call views_fault,ir_picture,a picture cut short,damaged,\
	  python3 scripts/views_ir.py --maps $(VIEWS_FAULT)/ir_maps \
	  --def ldpc_core=$(VIEWS_DEF_ldpc_core) lawsonite_ldpc=$(VIEWS_DEF_lawsonite_ldpc) \
	  --rails VDD VDD_DEC > $(VIEWS_FAULT)/ir_picture.log 2>&1)
	@echo "views: every read-back fails on its bad input"
