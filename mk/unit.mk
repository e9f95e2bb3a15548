# UNCORRECTED SATURATION
# The negative control drops the saturation test from a copy of the register
# file, so the counter wraps from 0xFFFF to 0, and the bench must end in
# BENCH FAIL on it. A build error or a missing result fails the target too.
SATURATION_FAULT_DIR := $(BUILD)/unit/saturation_fault
SATURATION_FAULT     := s/ && (uncorrected_q != 16'hFFFF))/)/

.PHONY: unit-saturation-fault
unit-saturation-fault:
	@rm -rf $(SATURATION_FAULT_DIR)
	@mkdir -p $(SATURATION_FAULT_DIR)
	@sed "$(SATURATION_FAULT)" rtl/ldpc_regfile.v > $(SATURATION_FAULT_DIR)/ldpc_regfile.v
	@! cmp -s rtl/ldpc_regfile.v $(SATURATION_FAULT_DIR)/ldpc_regfile.v || { echo "the saturation fault was not planted"; exit 1; }
	@diff rtl/ldpc_regfile.v $(SATURATION_FAULT_DIR)/ldpc_regfile.v | sed -n 's/^[<>]/  &/p'
	@if bash tests/unit/top/saturation.sh $(SATURATION_FAULT_DIR)/bench $(SATURATION_FAULT_DIR)/ldpc_regfile.v; then \
	  echo "the saturation bench passed on the wrapping counter"; exit 1; \
	fi
	@grep -q '^BENCH FAIL$$' $(SATURATION_FAULT_DIR)/bench/saturation.log \
	  || { echo "the saturation bench did not run to its result"; exit 1; }
	@echo "saturation bench: the wrapping counter fails, as it must"
