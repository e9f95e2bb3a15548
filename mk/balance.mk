# CLOCK BALANCE BETWEEN THE LEVELS
# The top's registers against ldpc_core's, linked flat at slow, typical and
# fast, one session a corner. The bound is 0.06 ns, so that the port
# registers' 0.1 ns of extra hold margin (flow/common/port_margin.tcl) is not
# more than about half spent by the choice of clock reference. The fault run
# slows the top's clk buffers by half and must fail on the balance.
BALANCE_BOUND ?= 0.06
BALANCE_CORE_SPEF ?= $(BUILD)/ldpc_core/final/ldpc_core.spef
BALANCE_TOP_SPEF  ?= $(BUILD)/lawsonite_ldpc/final/lawsonite_ldpc.spef

# $(call balance_run,folder,more variables)
define balance_run
	@rm -rf $(1); mkdir -p $(1)
	@status=0; sessions=""; \
	for corner in slow typ fast; do \
	  BALANCE_CORNER=$$corner BALANCE_BOUND=$(BALANCE_BOUND) BALANCE_REPORT=$(1)/$$corner.rpt $(2) \
	  FLAT_CORE_NETLIST=$(NETLIST_ldpc_core) FLAT_TOP_NETLIST=$(NETLIST_lawsonite_ldpc) \
	  FLAT_CORE_SPEF=$(BALANCE_CORE_SPEF) FLAT_TOP_SPEF=$(BALANCE_TOP_SPEF) \
	    $(STA) -threads $(CHECK_THREADS) -no_init -exit scripts/clock_balance.tcl > $(1)/$$corner.log 2>&1 < /dev/null & \
	  sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for corner in slow typ fast; do \
	  grep -h '^balance \|^Error' $(1)/$$corner.log || { tail -n 5 $(1)/$$corner.log; status=1; }; \
	done; \
	exit $$status
endef

# INSERTION DELAY
# ldpc_core's L, the registers' mean latency at slow in its timing view, is
# held to 1.9 ns (DR-8). The fault run reads a copy raised to 1.95 ns.
INSERTION_LIMIT ?= 1.9

.PHONY: clock-balance clock-balance-fault insertion-limit insertion-limit-fault
insertion-limit: $(BUILD)/ldpc_core/abstract/done
	@python3 scripts/insertion_limit.py --insertion $(CORE_INSERTION_SLOW) --limit $(INSERTION_LIMIT)

insertion-limit-fault: $(BUILD)/ldpc_core/abstract/done
	@mkdir -p $(CHECKS_SCRATCH)/insertion_fault
	@sed -E 's/^(clk slow mean) [0-9.]+/\1 1.9500/' $(CORE_INSERTION_SLOW) > $(CHECKS_SCRATCH)/insertion_fault/ldpc_core_slow.insertion
	@if python3 scripts/insertion_limit.py --insertion $(CHECKS_SCRATCH)/insertion_fault/ldpc_core_slow.insertion \
	    --limit $(INSERTION_LIMIT); then \
	  echo "an insertion delay of 1.95 ns was not caught"; exit 1; \
	else \
	  echo "insertion-limit failed on 1.95 ns, as it must"; \
	fi

clock-balance: insertion-limit
	$(call balance_run,$(CHECKS)/clock_balance$(CHECK_GRADE_SUFFIX),)

clock-balance-fault:
	@if $(MAKE) --no-print-directory clock-balance CHECKS=$(CHECKS_SCRATCH)/balance_fault \
	    BALANCE_FAULT_DERATE=1.5; then \
	  echo "the slowed top clock tree was not caught"; exit 1; \
	else \
	  grep -q "FAIL" $(CHECKS_SCRATCH)/balance_fault/clock_balance$(CHECK_GRADE_SUFFIX)/*.rpt || { echo "failed, but not on the balance"; exit 1; }; \
	  echo "clock-balance failed on the slowed top clock tree, as it must"; \
	fi
