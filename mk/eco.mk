# RELEASE 1.5.1 ECO
# The Makefile no longer includes this file, and CI runs none of it: the
# sources carry revision 2, and release 1.6 lays it out anew. It runs at
# commit 1209690, whose Makefile includes it.
# Release 1.5's RTL, bench and scripts stay as they are, so make rebuilds its
# layouts. The ECO is a stage on those routed databases. Its RTL and test
# changes are patches in eco/, applied to copies under build/eco/src, and the
# ECO's levels are built under build/eco by a make of their own (ECO_MAKE)
# whose last routed stage is the metal-only ECO (doc/eco.rst).
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/unit.patch eco/model.patch
ECO_COPIED  := rtl tb model tests/unit/top
ECO_RTL      = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))

# $(call eco_patch,patch)
# A hunk that applies only at an offset or with fuzz fails too, because the
# patches are made against the frozen files and must match them exactly.
eco_patch = (cd $(ECO_SRC) && { patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(CURDIR)/$(1) > patch.log 2>&1 || { cat patch.log; echo "$(1) does not apply"; exit 1; }; }; \
	  if grep -q '^Hunk' patch.log; then cat patch.log; echo "$(1) does not apply cleanly"; exit 1; fi)

.PHONY: eco-run signoff-eco eco-src eco-model eco-unit eco-designs eco-synth eco-layout eco-views base-check base-fingerprint \
        base-fingerprint-fault metal-eco-fault masks masks-fault

# PATCHED COPIES
$(ECO_SRC)/copies.sum: FORCE
	@mkdir -p $(ECO_SRC)
	@{ find $(ECO_COPIED) -type f | sort | xargs sha256sum; sha256sum $(ECO_PATCHES) mk/eco.mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of the ECO copies changed"; fi

$(ECO_SRC)/done: $(ECO_SRC)/copies.sum
	@find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name copies.sum -exec rm -rf {} +
	@for folder in $(ECO_COPIED); do mkdir -p $(ECO_SRC)/$$(dirname $$folder); cp -r $$folder $(ECO_SRC)/$$folder; done
	@$(foreach patch,$(ECO_PATCHES),$(call eco_patch,$(patch)) &&) true
	@echo "ECO copies: $(ECO_COPIED) patched under $(ECO_SRC)"
	@touch $@

eco-src: $(ECO_SRC)/done

# The patched model's self-test, and the top's unit benches on the patched RTL
eco-model: $(ECO_SRC)/done
	@python3 $(ECO_SRC)/model/test_model.py

eco-unit: $(ECO_SRC)/done
	@BUILD_DIR=$(CURDIR)/$(ECO_BUILD)/unit/top bash $(ECO_SRC)/tests/unit/top/run.sh
	@bash $(ECO_SRC)/tests/unit/top/saturation.sh $(CURDIR)/$(ECO_BUILD)/unit/saturation

# The ECO's design descriptions follow the frozen ones (scripts/eco_designs.py)
eco-designs:
	@python3 scripts/eco_designs.py --check

# BASE
# The cells of release 1.5's layouts as commit BASE_COMMIT builds them, hashed
# in r30. A rebuild of the base that differs from them stops the ECO before
# it starts.
BASE_COMMIT := 58dc648
BASE_FINGERPRINTS := ldpc_core=bd7d6436875796743cade90c7f0cc297aa60eeb525b96c9ebc33483897d78c00 \
                     lawsonite_ldpc=eb02972e8c27d6266a198820271d8936bdf38540e061a60af4e85d210b5f8f53
BASE_DB_ldpc_core        := build/ldpc_core/eco/ldpc_core.odb
BASE_DB_lawsonite_ldpc   := build/lawsonite_ldpc/trim/lawsonite_ldpc.odb
BASE_SCAN_ldpc_core      := build/ldpc_core/place/scan_chains.rpt
BASE_SCAN_lawsonite_ldpc := build/lawsonite_ldpc/place/scan_chains.rpt
BASE_DEFS := ldpc_core=build/ldpc_core/final/ldpc_core.def lawsonite_ldpc=build/lawsonite_ldpc/final/lawsonite_ldpc.def
BASE_DONE := $(ECO_BUILD)/base.done

base-fingerprint: finish-ldpc_core finish-lawsonite_ldpc
	@python3 scripts/base_fingerprint.py $(addprefix --def ,$(BASE_DEFS))

# The ECO's own make finds the check made
ifeq ($(ECO_PASS),1)
$(BASE_DONE):
	@test -f $@ || { echo "the base has not been checked: $@"; exit 1; }
else
$(BASE_DONE): finish-ldpc_core finish-lawsonite_ldpc FORCE
	@mkdir -p $(ECO_BUILD)
	@python3 scripts/base_fingerprint.py $(addprefix --def ,$(BASE_DEFS)) $(addprefix --expect ,$(BASE_FINGERPRINTS)) \
	  > $(ECO_BUILD)/base.txt; status=$$?; cat $(ECO_BUILD)/base.txt; test $$status -eq 0
	@if ! cmp -s $(ECO_BUILD)/base.txt $@; then cp $(ECO_BUILD)/base.txt $@; fi
endif

base-check: $(BASE_DONE)

# The negative control moves one cell of a copy of the base's block DEF.
base-fingerprint-fault: $(BASE_DONE)
	@mkdir -p $(CHECKS_SCRATCH)/base_fault
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], 'w').write(re.sub(r'(\+ (?:PLACED|FIXED) \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1))" \
	  build/ldpc_core/final/ldpc_core.def $(CHECKS_SCRATCH)/base_fault/ldpc_core.def
	@if python3 scripts/base_fingerprint.py --def ldpc_core=$(CHECKS_SCRATCH)/base_fault/ldpc_core.def \
	    --expect $(filter ldpc_core=%,$(BASE_FINGERPRINTS)); then \
	  echo "a moved cell of the base was not caught"; exit 1; \
	else \
	  echo "base-fingerprint failed on a moved cell, as it must"; \
	fi

# ECO LEVELS
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" ECO_PASS=1 \
	ROUTED_STAGE_ldpc_core=metal_eco ROUTED_STAGE_lawsonite_ldpc=metal_eco \
	ROUTED_DB_ldpc_core=$(ECO_BUILD)/ldpc_core/metal_eco/ldpc_core.odb \
	ROUTED_DB_lawsonite_ldpc=$(ECO_BUILD)/lawsonite_ldpc/metal_eco/lawsonite_ldpc.odb \
	SCAN_REPORT_ldpc_core=$(ECO_BUILD)/ldpc_core/metal_eco/scan_chains.rpt \
	SCAN_REPORT_lawsonite_ldpc=$(ECO_BUILD)/lawsonite_ldpc/metal_eco/scan_chains.rpt \
	CHECKS=$(ECO_BUILD)/checks CHECKS_SCRATCH=$(CHECKS_SCRATCH)/eco

# The patched RTL's synthesis, the reference of the equivalence checks
eco-synth: $(ECO_SRC)/done
	@$(ECO_MAKE) synth

eco-layout: $(ECO_SRC)/done $(BASE_DONE)
	@$(ECO_MAKE) synth finish abstract images

eco-views: eco-layout
	@$(ECO_MAKE) views

# Any target of the ECO's own make, for the own checks on its netlists
ECO_TARGET ?=
eco-run: eco-layout
	@test -n "$(ECO_TARGET)" || { echo "name the target: make eco-run ECO_TARGET=..."; exit 1; }
	@$(ECO_MAKE) $(ECO_TARGET)

# SIGN-OFF OF THE ECO
# The four ECO configurations and the own checks on the ECO's netlists.
# make signoff runs them after the base's. RECORD=1 and RELEASE=1 pass through.
signoff-eco: eco-layout
	@$(ECO_MAKE) signoff SIGNOFF_SUFFIX=_eco

ifneq ($(ECO_PASS),1)
signoff: signoff-eco
endif

# The stage of each level, on the base's routed database. The top's reads the
# ECO block's views.
METAL_ECO_SCRIPTS := flow/common/metal_eco.tcl flow/common/metal_eco_finish.tcl flow/common/libraries.tcl \
                     flow/common/slew_limit.tcl flow/common/route_settings.tcl flow/common/timing_report.tcl \
                     flow/common/clock_report.tcl flow/common/summary.tcl
METAL_ECO_INPUTS_lawsonite_ldpc = flow/common/port_margin.tcl $(CORE_LIB_SLOW) $(CORE_LIB_FAST)
METAL_ECO_FAULT ?=

# $(1) level
define metal_eco_stage
$(BUILD)/$(1)/metal_eco.sum: $(BASE_DONE) $(if $(filter lawsonite_ldpc,$(1)),$(BUILD)/ldpc_core/abstract/done) FORCE
	$$(call content_stamp,$$@,$$(BASE_DB_$(1)) $$(BASE_SCAN_$(1)) $$(sort $$(SDC_FILES_$(1))) flow/$(1)/metal_eco.tcl $$(METAL_ECO_SCRIPTS) $$(METAL_ECO_INPUTS_$(1)) $$(TOOL_FILES))

$(BUILD)/$(1)/metal_eco/done: $(BUILD)/$(1)/metal_eco.sum
	@rm -rf $$(@D); mkdir -p $$(@D)
	@echo "metal-only ECO of $(1)"
	$$(call stage_record,$$(@D))
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$$(@D) FLOW_SDC=$$(SDC_$(1)) FLOW_INPUT=$$(BASE_DB_$(1)) \
	  FLOW_SCAN_REPORT=$$(BASE_SCAN_$(1)) FLOW_ECO_FAULT=$$(METAL_ECO_FAULT) \
	  $$(call pnr_run,flow/$(1)/metal_eco.tcl,$$(@D)/metal_eco.log)
	@cat $$(@D)/metal_eco.rpt
	@touch $$@
endef
$(foreach level,ldpc_core lawsonite_ldpc,$(eval $(call metal_eco_stage,$(level))))

# The negative control moves one cell of the top before the stage compares
# the base, which must stop it.
METAL_ECO_SCRATCH := $(CHECKS_SCRATCH)/metal_eco_fault
metal-eco-fault: eco-layout
	@rm -rf $(METAL_ECO_SCRATCH); mkdir -p $(METAL_ECO_SCRATCH)
	@if ( FLOW_LEVEL=lawsonite_ldpc FLOW_RESULTS=$(METAL_ECO_SCRATCH) FLOW_SDC=$(SDC_lawsonite_ldpc) \
	      FLOW_INPUT=$(BASE_DB_lawsonite_ldpc) FLOW_SCAN_REPORT=$(BASE_SCAN_lawsonite_ldpc) FLOW_ECO_FAULT=moved_cell \
	      CORE_LIB_SLOW=$(ECO_BUILD)/ldpc_core/abstract/ldpc_core_slow.lib \
	      CORE_LIB_FAST=$(ECO_BUILD)/ldpc_core/abstract/ldpc_core_fast.lib \
	      $(call pnr_run,flow/lawsonite_ldpc/metal_eco.tcl,$(METAL_ECO_SCRATCH)/metal_eco.log) ) > /dev/null; then \
	  echo "the ECO stage did not stop on a moved cell"; exit 1; \
	elif grep -q "the ECO changed the base layers" $(METAL_ECO_SCRATCH)/metal_eco.log; then \
	  echo "the ECO stage stopped on a moved cell, as it must: $$(grep -o 'first .*' $(METAL_ECO_SCRATCH)/metal_eco.log | head -n 1)"; \
	else \
	  echo "the ECO stage failed, but not on the base layers"; tail -n 5 $(METAL_ECO_SCRATCH)/metal_eco.log; exit 1; \
	fi

# MASKS
# The GDS layers whose shapes differ between the base and the ECO, counted
# layer by layer with KLayout. A layer outside Metal1 to Metal5 and their vias
# fails. The negative control adds one Activ shape to a copy of the ECO's
# block GDS.
MASK_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS := $(ECO_BUILD)/checks/masks

masks: eco-layout
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	@rm -rf $(MASKS); mkdir -p $(MASKS)
	@status=0; \
	for level in ldpc_core lawsonite_ldpc; do \
	  echo "masks of $$level"; \
	  $(PYTHON_EXE) scripts/mask_diff.py --before build/$$level/final/$$level.gds \
	    --after $(ECO_BUILD)/$$level/final/$$level.gds --layers $(MASK_LAYERS) --out $(MASKS)/$$level.txt || status=1; \
	done; \
	exit $$status

masks-fault: eco-layout
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	@mkdir -p $(CHECKS_SCRATCH)/masks_fault
	@$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000)); layout.write(sys.argv[2])" \
	  $(ECO_BUILD)/ldpc_core/final/ldpc_core.gds $(CHECKS_SCRATCH)/masks_fault/ldpc_core.gds
	@if $(PYTHON_EXE) scripts/mask_diff.py --before $(ECO_BUILD)/ldpc_core/final/ldpc_core.gds \
	    --after $(CHECKS_SCRATCH)/masks_fault/ldpc_core.gds --layers $(MASK_LAYERS) \
	    --out $(CHECKS_SCRATCH)/masks_fault/ldpc_core.txt; then \
	  echo "an added Activ shape was not caught"; exit 1; \
	else \
	  echo "masks failed on an added Activ shape, as it must"; \
	fi

# PICTURES
# Each level's spares among its cells: free in red, used in green. The base's
# from build/, the ECO's from build/eco.
SPARE_LEFS := $(CELL_LEF) $(MACRO_LEFS)
SPARE_PICTURES := $(ECO_BUILD)/pictures

.PHONY: spare-pictures
spare-pictures: $(BASE_DONE) eco-layout
	@mkdir -p $(SPARE_PICTURES)
	@for level in ldpc_core lawsonite_ldpc; do \
	  lefs="$(SPARE_LEFS)"; test $$level = lawsonite_ldpc && lefs="$$lefs $(ECO_BUILD)/ldpc_core/abstract/ldpc_core.lef"; \
	  python3 scripts/spare_picture.py --def build/$$level/final/$$level.def --lef $$lefs \
	    --out $(SPARE_PICTURES)/$$level-base.png || exit 1; \
	  python3 scripts/spare_picture.py --def $(ECO_BUILD)/$$level/final/$$level.def --lef $$lefs \
	    --out $(SPARE_PICTURES)/$$level-eco.png || exit 1; \
	done
	@python3 scripts/spare_picture.py --def $(ECO_BUILD)/lawsonite_ldpc/final/lawsonite_ldpc.def \
	  --lef $(SPARE_LEFS) $(ECO_BUILD)/ldpc_core/abstract/ldpc_core.lef --box 780 0 1600 61 --pixels 800 \
	  --out $(SPARE_PICTURES)/lawsonite_ldpc-eco-strip.png
	@python3 scripts/spare_picture.py --def $(ECO_BUILD)/ldpc_core/final/ldpc_core.def --lef $(SPARE_LEFS) \
	  --box 420 120 840 360 --pixels 800 --out $(SPARE_PICTURES)/ldpc_core-eco-sequencer.png
