# PIN TABLES
# Each level's placed DEF and its abstract LEF against the committed table,
# name, layer, centre within 0.005 um and size.
PIN_TABLE_ldpc_core      := flow/ldpc_core/pins.csv
PIN_TABLE_lawsonite_ldpc := flow/lawsonite_ldpc/pins.csv
PIN_VIEWS_ldpc_core      = $(BUILD)/ldpc_core/final/ldpc_core.def $(BUILD)/ldpc_core/abstract/ldpc_core.lef
PIN_VIEWS_lawsonite_ldpc = $(BUILD)/lawsonite_ldpc/final/lawsonite_ldpc.def $(BUILD)/lawsonite_ldpc/abstract/lawsonite_ldpc.lef
PIN_SCRATCH ?= $(CHECKS_SCRATCH)/pins_fault

.PHONY: check-pins check-pins-fault
check-pins: finish-ldpc_core finish-lawsonite_ldpc $(BUILD)/ldpc_core/abstract/done $(BUILD)/lawsonite_ldpc/abstract/done
	@status=0; \
	for level in ldpc_core lawsonite_ldpc; do \
	  table=$$(test $$level = ldpc_core && echo $(PIN_TABLE_ldpc_core) || echo $(PIN_TABLE_lawsonite_ldpc)); \
	  views=$$(test $$level = ldpc_core && echo "$(PIN_VIEWS_ldpc_core)" || echo "$(PIN_VIEWS_lawsonite_ldpc)"); \
	  python3 scripts/pin_table.py check --level $$level --table $$table --view $$views || status=1; \
	done; \
	exit $$status

# Three faults on scratch copies of the top's DEF: out_data[20] moved by one
# track, in_valid on Metal4 and out_last removed; and one on a copy of its
# abstract LEF: in_data[31] 0.02 um wider. Each must fail the check.
check-pins-fault: finish-lawsonite_ldpc $(BUILD)/lawsonite_ldpc/abstract/done
	@rm -rf $(PIN_SCRATCH); mkdir -p $(PIN_SCRATCH)
	@python3 tests/pins/plant_fault.py --def $(BUILD)/lawsonite_ldpc/final/lawsonite_ldpc.def \
	  --lef $(BUILD)/lawsonite_ldpc/abstract/lawsonite_ldpc.lef --out $(PIN_SCRATCH)
	@status=0; \
	for fault in moved.def layer.def missing.def size.lef; do \
	  if python3 scripts/pin_table.py check --level lawsonite_ldpc --table $(PIN_TABLE_lawsonite_ldpc) \
	      --view $(PIN_SCRATCH)/$$fault > $(PIN_SCRATCH)/$$fault.log 2>&1; then \
	    echo "FAIL fault $$fault passed the pin check"; status=1; \
	  elif grep -q "^FAIL lawsonite_ldpc" $(PIN_SCRATCH)/$$fault.log; then \
	    echo "PASS fault $$fault caught: $$(grep -m 1 '^     ' $(PIN_SCRATCH)/$$fault.log | sed 's/^ *//')"; \
	  else \
	    echo "FAIL fault $$fault failed, but not on a difference"; status=1; \
	  fi; \
	done; \
	exit $$status

# SPARE CELLS
# Two faults on scratch copies of the top's DEF: a spare placed but not fixed,
# and a spare cluster's tie-low swapped for a buffer. Each must fail the
# spare-cell rule of check-layout.
SPARE_SCRATCH ?= $(CHECKS_SCRATCH)/spares_fault

.PHONY: check-spares-fault
check-spares-fault: finish-ldpc_core finish-lawsonite_ldpc
	@rm -rf $(SPARE_SCRATCH); mkdir -p $(SPARE_SCRATCH)
	@python3 tests/spares/plant_fault.py --def $(BUILD)/lawsonite_ldpc/final/lawsonite_ldpc.def --out $(SPARE_SCRATCH)
	@status=0; \
	for fault in unfixed untied; do \
	  python3 scripts/check_floorplan.py --core-def $(BUILD)/ldpc_core/final/ldpc_core.def \
	    --top-def $(SPARE_SCRATCH)/$$fault.def \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS) $(CORE_LEF),--lef $(lef)) \
	    > $(SPARE_SCRATCH)/$$fault.log 2>&1; \
	  if grep -q "^FAIL lawsonite_ldpc  spares" $(SPARE_SCRATCH)/$$fault.log; then \
	    echo "PASS fault $$fault caught: $$(grep '^FAIL lawsonite_ldpc  spares' $(SPARE_SCRATCH)/$$fault.log | sed 's/.*used: //')"; \
	  else \
	    echo "FAIL fault $$fault was not caught by the spare-cell rule"; status=1; \
	  fi; \
	done; \
	exit $$status
