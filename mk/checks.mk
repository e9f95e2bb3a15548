include tools/sim.mk

# NETLIST CHECKS
# Every check runs on the final netlists unless CHECK_STAGE names another
# stage (place, before routing). A missing input fails the check.
CHECK_STAGE    ?= final
CHECKS         := $(BUILD)/checks
CHECKS_SCRATCH ?= /var/cache/lawsonite/checks
CHECK_THREADS  ?= 3

# GRADE
# The checks whose figures depend on the period (flat timing, SRAM timing,
# IR maps, clock balance and power by group) judge one grade a call, with its
# constraints and its sign-off runs: CHECK_GRADE=150mhz or 6ns. Each grade's
# results stand in a folder of their own. Scan shift, decoder-off and the
# netlist BIST judge the one netlist, whatever the grade.
CHECK_GRADE ?= 150mhz
ifeq ($(filter 150mhz 6ns,$(CHECK_GRADE)),)
$(error CHECK_GRADE is 150mhz or 6ns, not $(CHECK_GRADE))
endif
CHECK_GRADE_SUFFIX := $(GRADE_SUFFIX_$(CHECK_GRADE))
export CHECK_GRADE_SUFFIX

NETLIST_ldpc_core      ?= $(BUILD)/ldpc_core/$(CHECK_STAGE)/ldpc_core.v
NETLIST_lawsonite_ldpc ?= $(BUILD)/lawsonite_ldpc/$(CHECK_STAGE)/lawsonite_ldpc.v

# The chains are stitched at placement, and later stages keep them
SCAN_REPORT_ldpc_core      ?= $(BUILD)/ldpc_core/place/scan_chains.rpt
SCAN_REPORT_lawsonite_ldpc ?= $(BUILD)/lawsonite_ldpc/place/scan_chains.rpt

CELL_MODELS  = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# The SRAMs run on the project's model, as in sign-off's simulations; it
# behaves as the kit's (make sram-model-compare) and can carry a defect.
MACRO_MODELS = sim/sram/ldpc_sram_models.sv
BENCH_HARNESS := tests/netlist/netlist_harness.sv

# $(call netlist_sources,ldpc_core netlist,top netlist)
netlist_sources = $(CELL_MODELS) $(MACRO_MODELS) $(1) $(2) $(BENCH_HARNESS)

# $(call require,file,what it is)
require = test -s $(1) || { echo "missing $(2): $(1)"; exit 1; }

# $(call expect_pass,log), right after the simulation
expect_pass = test $$? -eq 0 && grep -q '^CHECK PASS' $(1) || { $(call sim_messages,$(1)); exit 1; }

# $(call expect_fail,log,message that names the fault), right after the simulation
# A bad input must fail, and for the planted reason rather than a build error.
expect_fail = test $$? -ne 0 && ! grep -q '^CHECK PASS' $(1) && grep -q '$(2)' $(1) \
	|| { echo "the fault planted for $(1) was not caught"; $(call sim_messages,$(1)); exit 1; }

.PHONY: netlist-checks scan-shift decoder-off bist-netlist flat-timing
netlist-checks: scan-shift decoder-off bist-netlist flat-timing

# SCAN SHIFT
# Each level's scan flops must all be on its chains, spare flops that no ECO
# uses aside. The negative control cuts the first scan connection of a copy of
# ldpc_core's netlist.
scan-shift:
	@$(call require,$(NETLIST_ldpc_core),ldpc_core netlist)
	@$(call require,$(NETLIST_lawsonite_ldpc),top netlist)
	@$(call require,$(SCAN_REPORT_ldpc_core),ldpc_core scan report)
	@$(call require,$(SCAN_REPORT_lawsonite_ldpc),top scan report)
	@rm -rf $(CHECKS)/scan_shift $(CHECKS_SCRATCH)/scan_shift
	@mkdir -p $(CHECKS)/scan_shift $(CHECKS_SCRATCH)/scan_shift
	@awk 'FNR > 1 && NF >= 3 { print $$1, $$3 }' $(SCAN_REPORT_ldpc_core) $(SCAN_REPORT_lawsonite_ldpc) \
	  > $(CHECKS)/scan_shift/chains.txt
	@for level in ldpc_core lawsonite_ldpc; do \
	  case $$level in ldpc_core) netlist=$(NETLIST_ldpc_core); report=$(SCAN_REPORT_ldpc_core);; \
	    *) netlist=$(NETLIST_lawsonite_ldpc); report=$(SCAN_REPORT_lawsonite_ldpc);; esac; \
	  flops=$$(awk '/^ *sg13g2_sdf/ { cell = 1; text = "" } cell { text = text $$0 } \
	    cell && /\);/ { if (!(text ~ /spare_c[0-9]+_/ && text !~ /\.Q\(/)) n++; cell = 0 } END { print n + 0 }' $$netlist); \
	  spares=$$(grep -c '^ *sg13g2_sdf[a-z0-9_]* spare_c' $$netlist); \
	  chained=$$(awk 'FNR > 1 && NF >= 3 { n += $$3 } END { print n + 0 }' $$report); \
	  echo "$$level: $$flops scan flops, $$chained on chains, unused spare flops left out of $$spares"; \
	  test "$$flops" -eq "$$chained" || exit 1; \
	done
	@$(call sim_run,$(call netlist_sources,$(NETLIST_ldpc_core),$(NETLIST_lawsonite_ldpc)) tests/netlist/scan_shift_tb.sv,\
	  scan_shift_tb,$(CHECKS)/scan_shift/shift.log,+chains=$(CHECKS)/scan_shift/chains.txt); \
	  $(call expect_pass,$(CHECKS)/scan_shift/shift.log)
	@grep '^chain' $(CHECKS)/scan_shift/shift.log
	@sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(NETLIST_ldpc_core) > $(CHECKS_SCRATCH)/scan_shift/ldpc_core.v
	@! cmp -s $(NETLIST_ldpc_core) $(CHECKS_SCRATCH)/scan_shift/ldpc_core.v
	@$(call sim_run,$(call netlist_sources,$(CHECKS_SCRATCH)/scan_shift/ldpc_core.v,$(NETLIST_lawsonite_ldpc)) \
	  tests/netlist/scan_shift_tb.sv,scan_shift_tb,$(CHECKS)/scan_shift/cut_chain.log,\
	  +chains=$(CHECKS)/scan_shift/chains.txt); \
	  $(call expect_fail,$(CHECKS)/scan_shift/cut_chain.log,scan_out\[)
	@echo "scan shift: every chain passes, and a cut chain fails"

# DECODER OFF
# The bench reads every flop of the top's netlist from a list made here. The
# negative control forces isolation off while the domain is unknown.
ALWAYS_ON_LIST = $$1 ~ /^sg13g2_(s?df|dl[hl])/ { name[n++] = $$2 } \
	END { if (n == 0) exit 1; \
	  printf "localparam int ALWAYS_ON_FLOPS = %d;\n", n; \
	  printf "wire [ALWAYS_ON_FLOPS-1:0] always_on_q;\n"; \
	  printf "string always_on_name [ALWAYS_ON_FLOPS];\n"; \
	  for (i = 0; i < n; i++) printf "assign always_on_q[%d] = h.dut.%s .Q;\n", i, name[i]; \
	  printf "initial begin\n"; \
	  for (i = 0; i < n; i++) { label = name[i]; sub(/^\\/, "", label); \
	    printf "  always_on_name[%d] = \"%s\";\n", i, label }; \
	  printf "end\n" }

decoder-off:
	@$(call require,$(NETLIST_ldpc_core),ldpc_core netlist)
	@$(call require,$(NETLIST_lawsonite_ldpc),top netlist)
	@rm -rf $(CHECKS)/decoder_off
	@mkdir -p $(CHECKS)/decoder_off
	@awk '$(ALWAYS_ON_LIST)' $(NETLIST_lawsonite_ldpc) > $(CHECKS)/decoder_off/always_on_flops.svh \
	  || { echo "no flops in $(NETLIST_lawsonite_ldpc)"; exit 1; }
	@$(call sim_run,$(call netlist_sources,$(NETLIST_ldpc_core),$(NETLIST_lawsonite_ldpc)) tests/netlist/decoder_off_tb.sv,\
	  decoder_off_tb,$(CHECKS)/decoder_off/off.log,$(call sim_include,$(CHECKS)/decoder_off) +frames=8); \
	  $(call expect_pass,$(CHECKS)/decoder_off/off.log)
	@grep '^off:\|^frame\|checked for' $(CHECKS)/decoder_off/off.log
	@$(call sim_run,$(call netlist_sources,$(NETLIST_ldpc_core),$(NETLIST_lawsonite_ldpc)) tests/netlist/decoder_off_tb.sv,\
	  decoder_off_tb,$(CHECKS)/decoder_off/no_isolation.log,$(call sim_include,$(CHECKS)/decoder_off) +defect=isolation); \
	  $(call expect_fail,$(CHECKS)/decoder_off/no_isolation.log,top output .* is x)
	@echo "decoder off: no unknown output or always-on flop, frames decoded, and a missing isolation fails"

# MEMORY BIST
# The negative controls give one edge-bank macro a stuck read data bit at its
# pin, and one CNU macro a stuck cell in the model.
BIST_NETLIST_DEFECT ?= dut.u_core.g_row[1].u_cnu.u_memory.u_high.u_macro:17:40:sa0
bist-netlist:
	@$(call require,$(NETLIST_ldpc_core),ldpc_core netlist)
	@$(call require,$(NETLIST_lawsonite_ldpc),top netlist)
	@rm -rf $(CHECKS)/bist
	@mkdir -p $(CHECKS)/bist
	@$(call sim_run,$(call netlist_sources,$(NETLIST_ldpc_core),$(NETLIST_lawsonite_ldpc)) tests/netlist/bist_tb.sv,\
	  bist_tb,$(CHECKS)/bist/bist.log,); \
	  $(call expect_pass,$(CHECKS)/bist/bist.log)
	@grep '^BIST' $(CHECKS)/bist/bist.log
	@$(call sim_run,$(call netlist_sources,$(NETLIST_ldpc_core),$(NETLIST_lawsonite_ldpc)) tests/netlist/bist_tb.sv,\
	  bist_tb,$(CHECKS)/bist/defective_macro.log,+defect=bank); \
	  $(call expect_fail,$(CHECKS)/bist/defective_macro.log,BIST reports fail)
	@$(call sim_run,$(call netlist_sources,$(NETLIST_ldpc_core),$(NETLIST_lawsonite_ldpc)) tests/netlist/bist_tb.sv,\
	  bist_tb,$(CHECKS)/bist/defective_cell.log,+sram_fault=$(BIST_NETLIST_DEFECT)); \
	  $(call expect_fail,$(CHECKS)/bist/defective_cell.log,BIST reports fail)
	@grep -q '^SRAM FAULT' $(CHECKS)/bist/defective_cell.log || { echo "the model planted no defect"; exit 1; }
	@echo "memory BIST: pass on the netlist, and a stuck read bit or a stuck cell fails"

# FLAT TIMING
# Both netlists linked flat with each level's parasitics, one session for each
# mode and corner, all side by side: setup at slow, hold at fast. Before routing, the parasitics
# are estimated from each level's placed DEF and the clocks are ideal.
STA        ?= sta
OPENROAD   ?= openroad
FLAT_MODES := func decoder_off scan_shift

DEF_ldpc_core      ?= $(BUILD)/ldpc_core/$(CHECK_STAGE)/ldpc_core.def
DEF_lawsonite_ldpc ?= $(BUILD)/lawsonite_ldpc/$(CHECK_STAGE)/lawsonite_ldpc.def

# The routed levels carry one extraction each, read at both corners unless a
# corner's own SPEF is named
ifeq ($(CHECK_STAGE),final)
SPEF_ldpc_core_slow      ?= $(BUILD)/ldpc_core/final/ldpc_core.spef
SPEF_ldpc_core_fast      ?= $(SPEF_ldpc_core_slow)
SPEF_lawsonite_ldpc_slow ?= $(BUILD)/lawsonite_ldpc/final/lawsonite_ldpc.spef
SPEF_lawsonite_ldpc_fast ?= $(SPEF_lawsonite_ldpc_slow)
FLAT_CLOCK_TREE          := 1
FLAT_ESTIMATED           :=
else
SPEF_ldpc_core_slow      := $(CHECKS_SCRATCH)/flat_timing/ldpc_core.spef
SPEF_ldpc_core_fast      := $(SPEF_ldpc_core_slow)
SPEF_lawsonite_ldpc_slow := $(CHECKS_SCRATCH)/flat_timing/lawsonite_ldpc.spef
SPEF_lawsonite_ldpc_fast := $(SPEF_lawsonite_ldpc_slow)
FLAT_CLOCK_TREE          := 0
FLAT_ESTIMATED           := 1
endif

flat-timing:
	@$(call require,$(NETLIST_ldpc_core),ldpc_core netlist)
	@$(call require,$(NETLIST_lawsonite_ldpc),top netlist)
ifndef FLAT_ESTIMATED
	@$(call require,$(SPEF_ldpc_core_slow),ldpc_core parasitics)
	@$(call require,$(SPEF_ldpc_core_fast),ldpc_core parasitics)
	@$(call require,$(SPEF_lawsonite_ldpc_slow),top parasitics)
	@$(call require,$(SPEF_lawsonite_ldpc_fast),top parasitics)
endif
	@rm -rf $(CHECKS)/flat_timing$(CHECK_GRADE_SUFFIX)
	@mkdir -p $(CHECKS)/flat_timing$(CHECK_GRADE_SUFFIX)
ifdef FLAT_ESTIMATED
	@$(call require,$(DEF_ldpc_core),ldpc_core layout)
	@$(call require,$(DEF_lawsonite_ldpc),top layout)
	@rm -rf $(CHECKS_SCRATCH)/flat_timing
	@mkdir -p $(CHECKS_SCRATCH)/flat_timing
	@FLAT_ESTIMATE_DEF=$(DEF_ldpc_core) FLAT_ESTIMATE_SPEF=$(SPEF_ldpc_core_slow) \
	  $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(CHECKS)/flat_timing$(CHECK_GRADE_SUFFIX)/parasitics_ldpc_core.log 2>&1 || { tail -n 20 $(CHECKS)/flat_timing$(CHECK_GRADE_SUFFIX)/parasitics_ldpc_core.log; exit 1; }
	@FLAT_ESTIMATE_DEF=$(DEF_lawsonite_ldpc) FLAT_ESTIMATE_LEF=$(CORE_LEF) \
	  FLAT_ESTIMATE_SPEF=$(SPEF_lawsonite_ldpc_slow) \
	  $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(CHECKS)/flat_timing$(CHECK_GRADE_SUFFIX)/parasitics_lawsonite_ldpc.log 2>&1 || { tail -n 20 $(CHECKS)/flat_timing$(CHECK_GRADE_SUFFIX)/parasitics_lawsonite_ldpc.log; exit 1; }
endif
	@status=0; sessions=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    case $$corner in slow) core_spef=$(SPEF_ldpc_core_slow); top_spef=$(SPEF_lawsonite_ldpc_slow);; \
	      *) core_spef=$(SPEF_ldpc_core_fast); top_spef=$(SPEF_lawsonite_ldpc_fast);; esac; \
	    log=$(CHECKS)/flat_timing$(CHECK_GRADE_SUFFIX)/$${mode}_$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_RESULTS=$(CHECKS)/flat_timing$(CHECK_GRADE_SUFFIX) FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	    FLAT_CORE_NETLIST=$(NETLIST_ldpc_core) FLAT_TOP_NETLIST=$(NETLIST_lawsonite_ldpc) \
	    FLAT_CORE_SPEF=$$core_spef FLAT_TOP_SPEF=$$top_spef \
	      $(STA) -threads $(CHECK_THREADS) -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    log=$(CHECKS)/flat_timing$(CHECK_GRADE_SUFFIX)/$${mode}_$$corner.log; \
	    grep -h '^flat \|^Error' $$log || { tail -n 5 $$log; status=1; }; \
	  done; \
	done; \
	exit $$status

# IR MAPS
# Static drop of VDD and VDD_DEC at 1.25 times the workload's power, which is
# the peak of both rails (doc/specification.rst, IR drop). The instance power
# comes from each level's sign-off power report of the final layout; name the
# run's folder with IR_SIGNOFF_ldpc_core and IR_SIGNOFF_lawsonite_ldpc, and
# the top's configuration of that run (its taps) with IR_TOP_CONFIG. The
# top's straps over ldpc_core draw the current of each of its pins, taken from
# the branch currents of ldpc_core's own grid analysis. The negative controls
# feed the same layouts 25 times that power, which must fail on every rail,
# and pin currents with a tenth of their branches left out, which must fail on
# their sum. The grid analysis's drop on the top's VDD grows less than in
# proportion to the power (0.21% at 1.25 times peak and 0.91% at 12.5 times on
# the r08 layout), so ten times the power no longer fails it against the top's
# share of 1.5%.
IR_SIGNOFF_ldpc_core      ?= build/signoff/ldpc_core$(CHECK_GRADE_SUFFIX)$(SIGNOFF_SUFFIX)
IR_SIGNOFF_lawsonite_ldpc ?= build/signoff/lawsonite_ldpc$(CHECK_GRADE_SUFFIX)$(SIGNOFF_SUFFIX)
IR_CURRENT_VDD_DEC        ?= $(IR_SIGNOFF_ldpc_core)/ir/VDD_DEC.current.csv
IR_CURRENT_VSS            ?= $(IR_SIGNOFF_ldpc_core)/ir/VSS.current.csv
IR_TOP_CONFIG             ?= signoff/lawsonite_ldpc$(CHECK_GRADE_SUFFIX)$(SIGNOFF_SUFFIX).toml
IR_ARGS = --power-core $(IR_SIGNOFF_ldpc_core)/power/instances.tsv \
          --power-top $(IR_SIGNOFF_lawsonite_ldpc)/power/instances.tsv \
          --report-top $(IR_SIGNOFF_lawsonite_ldpc)/report.json \
          --def-core $(DEF_ldpc_core) --def-top $(DEF_lawsonite_ldpc) \
          --block-lef $(CORE_LEF) --block-lib $(CORE_LIB_TYP) --tech-lef $(TECH_LEF) \
          --top-config $(IR_TOP_CONFIG) \
          --openroad $(OPENROAD) --threads $(CHECK_THREADS)
IR_SHORT_VSS = $(CHECKS_SCRATCH)/ir_maps_fault_current/VSS.current.csv

.PHONY: ir-maps ir-maps-fault ir-maps-fault-current
ir-maps:
	@rm -rf $(CHECKS)/ir_maps$(CHECK_GRADE_SUFFIX)
	@python3 scripts/ir_maps.py $(IR_ARGS) --block-current-core VDD_DEC=$(IR_CURRENT_VDD_DEC) VSS=$(IR_CURRENT_VSS) \
	  --scale 1.25 --out $(CHECKS)/ir_maps$(CHECK_GRADE_SUFFIX)

ir-maps-fault: ir-maps-fault-current
	@rm -rf $(CHECKS)/ir_maps_fault
	@! python3 scripts/ir_maps.py $(IR_ARGS) --block-current-core VDD_DEC=$(IR_CURRENT_VDD_DEC) VSS=$(IR_CURRENT_VSS) \
	  --scale 31.25 --out $(CHECKS)/ir_maps_fault \
	  || { echo "25 times the scaled power passed the IR maps"; exit 1; }
	@for rail in ldpc_core.VDD_DEC lawsonite_ldpc.VDD lawsonite_ldpc.VDD_DEC lawsonite_ldpc.VSS; do \
	  grep -q "^$$rail  *worst drop .* FAIL " $(CHECKS)/ir_maps_fault/report.txt \
	  || { echo "25 times the power did not fail $$rail on its drop"; cat $(CHECKS)/ir_maps_fault/report.txt; exit 1; }; \
	done
	@echo "IR maps: 25 times the power fails on the drop of every rail"

ir-maps-fault-current:
	@rm -rf $(CHECKS)/ir_maps_fault_current $(dir $(IR_SHORT_VSS))
	@$(call require,$(IR_CURRENT_VSS),ldpc_core VSS branch currents)
	@mkdir -p $(dir $(IR_SHORT_VSS))
	@awk -F, 'NR == 1 || $$4 != "TopMetal1" || ++count % 10' $(IR_CURRENT_VSS) > $(IR_SHORT_VSS)
	@! cmp -s $(IR_CURRENT_VSS) $(IR_SHORT_VSS)
	@! python3 scripts/ir_maps.py $(IR_ARGS) --block-current-core VDD_DEC=$(IR_CURRENT_VDD_DEC) VSS=$(IR_SHORT_VSS) \
	  --scale 1.25 --out $(CHECKS)/ir_maps_fault_current \
	  || { echo "pin currents short of the block's power passed the IR maps"; exit 1; }
	@grep -q 'VSS pin currents do not add up' $(CHECKS)/ir_maps_fault_current/report.txt \
	  || { echo "the IR maps failed for another reason than the pin currents"; \
	       cat $(CHECKS)/ir_maps_fault_current/report.txt; exit 1; }
	@echo "IR maps: pin currents short of the block's power fail"

# SRAM TIMING
# Setup and hold at the SRAM pins, the SRAMs' clock lead over their registers
# and the delay cells at their inputs, on ldpc_core's final netlist, one corner
# a session with that corner's parasitics. The lead windows and the limit on
# delayed inputs are in flow/ldpc_core/sram_lead.tcl, which the clock tree
# stage builds to. Both corners are reported before the verdict. The negative
# controls add 2 ns of uncertainty, which must fail on slack, and raise every
# least lead by 1 ns, which must leave all 17 SRAMs short.
SRAM_ARGS = SRAM_NETLIST=$(NETLIST_ldpc_core)

.PHONY: sram-timing sram-timing-fault sram-timing-fault-lead
sram-timing:
	@mkdir -p $(CHECKS)/sram_timing$(CHECK_GRADE_SUFFIX)
	@status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) spef=$(SPEF_ldpc_core_slow);; *) spef=$(SPEF_ldpc_core_fast);; esac; \
	  $(SRAM_ARGS) SRAM_SPEF=$$spef SRAM_CORNER=$$corner SRAM_RESULTS=$(CHECKS)/sram_timing$(CHECK_GRADE_SUFFIX) \
	    $(STA) -threads $(CHECK_THREADS) -no_init -exit scripts/sram_timing.tcl \
	    > $(CHECKS)/sram_timing$(CHECK_GRADE_SUFFIX)/$$corner.log 2>&1 || status=1; \
	  grep -q '^SRAM TIMING' $(CHECKS)/sram_timing$(CHECK_GRADE_SUFFIX)/$$corner.log \
	    || { tail -n 20 $(CHECKS)/sram_timing$(CHECK_GRADE_SUFFIX)/$$corner.log; status=1; continue; }; \
	  cat $(CHECKS)/sram_timing$(CHECK_GRADE_SUFFIX)/sram_timing_$$corner.txt; \
	done; \
	exit $$status

sram-timing-fault: sram-timing-fault-lead
	@mkdir -p $(CHECKS)/sram_timing_fault
	@! $(SRAM_ARGS) SRAM_SPEF=$(SPEF_ldpc_core_slow) SRAM_CORNER=slow SRAM_RESULTS=$(CHECKS)/sram_timing_fault \
	  SRAM_EXTRA_UNCERTAINTY=2.0 $(STA) -threads $(CHECK_THREADS) -no_init -exit scripts/sram_timing.tcl \
	  > $(CHECKS)/sram_timing_fault/slow.log 2>&1 \
	  || { echo "2 ns of extra uncertainty passed the SRAM timing"; exit 1; }
	@grep -q '^failed on .*slack' $(CHECKS)/sram_timing_fault/slow.log \
	  && grep -q '^SRAM TIMING FAIL' $(CHECKS)/sram_timing_fault/slow.log \
	  || { echo "the SRAM timing failed for another reason than slack"; tail -n 20 $(CHECKS)/sram_timing_fault/slow.log; exit 1; }
	@echo "SRAM timing: 2 ns of extra uncertainty fails on slack"

sram-timing-fault-lead:
	@mkdir -p $(CHECKS)/sram_timing_fault_lead
	@! $(SRAM_ARGS) SRAM_SPEF=$(SPEF_ldpc_core_slow) SRAM_CORNER=slow SRAM_RESULTS=$(CHECKS)/sram_timing_fault_lead \
	  SRAM_LEAD_RAISE=1.0 $(STA) -threads $(CHECK_THREADS) -no_init -exit scripts/sram_timing.tcl \
	  > $(CHECKS)/sram_timing_fault_lead/slow.log 2>&1 \
	  || { echo "least leads raised by 1 ns passed the SRAM timing"; exit 1; }
	@test "$$(grep -c '^lead .* short$$' $(CHECKS)/sram_timing_fault_lead/slow.log)" -eq 17 \
	  && grep -q '^failed on .*lead of 17 SRAMs' $(CHECKS)/sram_timing_fault_lead/slow.log \
	  && grep -q '^SRAM TIMING FAIL' $(CHECKS)/sram_timing_fault_lead/slow.log \
	  || { echo "least leads raised by 1 ns did not leave every SRAM short"; tail -n 30 $(CHECKS)/sram_timing_fault_lead/slow.log; exit 1; }
	@echo "SRAM timing: least leads raised by 1 ns leave all 17 SRAMs short"

# SRAM LEAD WINDOWS
# What the routed block allows of each SRAM's clock lead at slow: the least
# lead that its reads need and the most that the paths into it allow, with
# the grade's sign-off setup margin (scripts/sram_windows.tcl). A derivation
# for the windows in flow/ldpc_core/sram_lead.tcl, not a check.
SRAM_WINDOW_MARGIN ?= 0.10
.PHONY: sram-windows
sram-windows:
	@mkdir -p $(CHECKS)/sram_windows$(CHECK_GRADE_SUFFIX)
	@$(SRAM_ARGS) SRAM_SPEF=$(SPEF_ldpc_core_slow) SRAM_CORNER=slow SRAM_WINDOW_MARGIN=$(SRAM_WINDOW_MARGIN) \
	  $(STA) -threads $(CHECK_THREADS) -no_init -exit scripts/sram_windows.tcl \
	  > $(CHECKS)/sram_windows$(CHECK_GRADE_SUFFIX)/slow.log 2>&1 \
	  && grep -q '^SRAM WINDOWS DONE' $(CHECKS)/sram_windows$(CHECK_GRADE_SUFFIX)/slow.log \
	  || { tail -n 20 $(CHECKS)/sram_windows$(CHECK_GRADE_SUFFIX)/slow.log; exit 1; }
	@grep -v '^SRAM WINDOWS DONE' $(CHECKS)/sram_windows$(CHECK_GRADE_SUFFIX)/slow.log | sed -n '/^corner/,$$p'

# GRADE DESIGN DESCRIPTIONS
# The negative control changes a run of the 150 MHz bench in a copy of the
# sources, and the committed 6.0 ns description must then be found stale.
GRADE_FAULT := $(CHECKS_SCRATCH)/grade_designs_fault
.PHONY: grade-designs-fault
grade-designs-fault:
	@rm -rf $(GRADE_FAULT) && mkdir -p $(GRADE_FAULT)/designs
	@cp design.json $(GRADE_FAULT)/ && cp designs/*.json $(GRADE_FAULT)/designs/
	@sed -i 's/"+test=workload"/"+test=workload +seed=2"/' $(GRADE_FAULT)/design.json
	@! cmp -s design.json $(GRADE_FAULT)/design.json || { echo "the run was not changed"; exit 1; }
	@if python3 scripts/grade_designs.py --check --root $(GRADE_FAULT) > $(GRADE_FAULT)/check.log 2>&1; then \
	  echo "a stale 6.0 ns description passed"; exit 1; fi
	@grep -q 'FAIL designs/lawsonite_ldpc_6ns.json differs' $(GRADE_FAULT)/check.log \
	  || { echo "failed, but not on the stale description"; cat $(GRADE_FAULT)/check.log; exit 1; }
	@echo "grade designs: a stale 6.0 ns description fails"
