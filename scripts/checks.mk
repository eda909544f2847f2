# Scan shift and reset checks

include tools/sim.mk

CHECK_LEVELS := tre_lane tre_cellmgr tre
SCAN_BLOCKS_tre := tre_lane tre_cellmgr
SCAN_TEST_LEVEL ?= tre_lane
SCAN_SOURCES := scripts/scan_shift.sh scripts/scan_shift.py tests/scan/cell_models.v tests/scan/sram_models.v tools/sim.mk
XCHECK_SOURCES := scripts/x_check.sh tests/xcheck/tre_xcheck_tb.sv tests/scan/cell_models.v tests/scan/sram_models.v \
  designs/tre.json tools/sim.mk

.PHONY: scan-shift test-scan-shift x-check test-x-check $(addprefix scan-shift-,$(CHECK_LEVELS))

scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))

# Shift every chain of the level's stitched netlist
define scan_shift_rules
SCAN_NETLIST_$(1) ?= build/$(1)/place/5_place.v

scan-shift-$(1): $$(SCAN_NETLIST_$(1)) $(SCAN_SOURCES)
	@bash scripts/scan_shift.sh $(1) $$(SCAN_NETLIST_$(1)) build/checks/scan/$(1) $(SCAN_BLOCKS_$(1))
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_shift_rules,$(level))))

# The scan check must fail on broken copies of a stitched netlist
test-scan-shift: $(SCAN_NETLIST_$(SCAN_TEST_LEVEL)) $(SCAN_SOURCES) scripts/scan_shift_break.py scripts/scan_shift_test.sh
	@bash scripts/scan_shift_test.sh $(SCAN_TEST_LEVEL) $(SCAN_NETLIST_$(SCAN_TEST_LEVEL)) build/checks/scan_test \
	  $(SCAN_BLOCKS_$(SCAN_TEST_LEVEL))

# No control of the top RTL may be unknown after reset
x-check: $(XCHECK_SOURCES) $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tre.json"))["files"]))' 2>/dev/null)
	@bash scripts/x_check.sh build/checks/xcheck

test-x-check: $(XCHECK_SOURCES) scripts/x_check_test.sh
	@bash scripts/x_check_test.sh build/checks/xcheck_test

# Continuous integration runs on the lane, which it places anyway
CI_TARGETS += scan-shift-tre_lane test-scan-shift x-check test-x-check
