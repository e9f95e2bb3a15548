# SYNDROME FAULT
# The bench on clean RTL and on a copy whose syndrome skips its second-half
# ring updates (review row RG-3). Every run must pass on the clean RTL, and
# the runs in SYNDROME_EXPECT must fail on the fault. The workload run alone
# cannot see it, since its frames run to the limit either way.
BUILD           ?= build
SYNDROME_FAULT  := $(BUILD)/checks/syndrome_fault
SYNDROME_RUNS   ?=
SYNDROME_EXPECT ?= test=converge,then=limit_zero

.PHONY: syndrome-fault
syndrome-fault:
	@python3 tests/syndrome_fault/run_trial.py --build $(SYNDROME_FAULT) \
	  $(if $(SYNDROME_RUNS),--runs $(SYNDROME_RUNS)) --expect $(SYNDROME_EXPECT)
