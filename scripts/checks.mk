# Project checks beside the sign-off

include tools/sim.mk

CHECK_LEVELS := tre_lane tre_cellmgr tre
CHECK_PARTITIONS := tre_lane tre_cellmgr
SCAN_TEST_LEVEL ?= tre_lane
SCAN_SOURCES := scripts/scan_shift.sh scripts/scan_shift.py tests/scan/cell_models.v tests/scan/sram_models.v tools/sim.mk
XCHECK_SOURCES := scripts/x_check.sh scripts/gate_files.py tests/xcheck/tre_xcheck_tb.sv tests/scan/cell_models.v \
  tests/scan/sram_models.v designs/tre.json tools/sim.mk

# Layouts under check: the placed ones, or the routed outputs with
# CHECK_STAGE=final. Placed inputs are brought up to date first, as CI
# needs, unless CHECK_BUILD=no.
CHECK_STAGE ?= place
CHECK_BUILD ?= yes
check_inputs = $(if $(filter place,$(CHECK_STAGE)),$(if $(filter no,$(CHECK_BUILD)),,$(1)))
ifeq ($(CHECK_STAGE),place)
check_netlist = build/$(1)/place/5_place.v
check_def = build/$(1)/place/5_place.def
check_lef = build/$(1)/place/$(1).lef
else
check_netlist = build/$(1)/final/final.v
check_def = build/$(1)/final/final.def
check_lef = build/$(1)/views/$(1).lef
endif

.PHONY: scan-shift test-scan-shift test-scan-shift-top x-check x-check-netlists test-x-check test-x-check-netlists \
  $(addprefix scan-shift-,$(CHECK_LEVELS)) flat-timing flat-timing-session test-flat-timing slvt-share \
  test-slvt-share $(addprefix utilization-,$(CHECK_PARTITIONS)) channels test-utilization test-channels \
  checks-routed checks-placed test-checks timebase-check

scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))

# Shift every chain of the level's stitched netlist, at the top through the
# partitions' netlists of the same stage
SCAN_NETLIST_tre_lane ?= $(call check_netlist,tre_lane)
SCAN_NETLIST_tre_cellmgr ?= $(call check_netlist,tre_cellmgr)
SCAN_NETLIST_tre ?= $(call check_netlist,tre)
SCAN_BLOCKS_tre = tre_lane=$(SCAN_NETLIST_tre_lane) tre_cellmgr=$(SCAN_NETLIST_tre_cellmgr)

define scan_shift_rules
scan-shift-$(1): $(SCAN_SOURCES) $$(call check_inputs,$$(SCAN_NETLIST_$(1)))
	@bash scripts/scan_shift.sh $(1) $$(SCAN_NETLIST_$(1)) build/checks/scan/$(1) $$(SCAN_BLOCKS_$(1))
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_shift_rules,$(level))))

# The scan check must fail on broken copies of a stitched netlist
test-scan-shift: $(SCAN_SOURCES) scripts/scan_shift_break.py scripts/scan_shift_test.sh \
    $(call check_inputs,$(SCAN_NETLIST_$(SCAN_TEST_LEVEL)))
	@bash scripts/scan_shift_test.sh $(SCAN_TEST_LEVEL) $(SCAN_NETLIST_$(SCAN_TEST_LEVEL)) build/checks/scan_test

# and at the top on a lane netlist with a broken chain
test-scan-shift-top: $(SCAN_SOURCES) scripts/scan_shift_break.py scripts/scan_shift_top_test.sh
	@bash scripts/scan_shift_top_test.sh build/checks/scan_top_test $(SCAN_NETLIST_tre) $(SCAN_NETLIST_tre_lane) \
	  $(SCAN_NETLIST_tre_cellmgr)

# No control of the top may be unknown after reset, in the RTL and in the
# netlists of every level
XCHECK_NETLISTS ?= $(call check_netlist,tre) $(call check_netlist,tre_lane) $(call check_netlist,tre_cellmgr)

x-check: $(XCHECK_SOURCES) $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tre.json"))["files"]))' 2>/dev/null)
	@bash scripts/x_check.sh build/checks/xcheck

x-check-netlists: $(XCHECK_SOURCES)
	@bash scripts/x_check.sh build/checks/xcheck_$(CHECK_STAGE) --netlists $(XCHECK_NETLISTS)

test-x-check: $(XCHECK_SOURCES) scripts/x_check_test.sh
	@bash scripts/x_check_test.sh build/checks/xcheck_test

test-x-check-netlists: $(XCHECK_SOURCES) scripts/x_check_test.sh
	@bash scripts/x_check_test.sh build/checks/xcheck_netlists_test --netlists $(XCHECK_NETLISTS)

# time_now must never step from a time-base reset, whichever core edge the
# reset-state flag reaches its synchronizer on, relative to the Gray bits
TIMEBASE_SOURCES := tests/timebase/run.sh tests/timebase/tre_timebase_tb.sv rtl/tre_timebase.sv rtl/tre_sync2.sv \
  rtl/tre_reset_sync.sv tools/sim.mk

timebase-check: $(TIMEBASE_SOURCES)
	@bash tests/timebase/run.sh build/checks/timebase

# Flat timing of the top with every partition copy as a module, one corner
# a session. The top's parasitics are the ones the router writes beside
# its final netlist, the partitions' those of their hand-off views.
FLAT_CORNERS ?= ss ff
FLAT_MODES ?= func shift
FLAT_SDC_FILES ?= constraints/drive.sdc constraints/tre.sdc
FLAT_TOP_NETLIST ?= $(call check_netlist,tre)
FLAT_LANE_NETLIST ?= $(call check_netlist,tre_lane)
FLAT_CELLMGR_NETLIST ?= $(call check_netlist,tre_cellmgr)
ifeq ($(CHECK_STAGE),place)
FLAT_TOP_SPEF ?=
FLAT_LANE_SPEF ?=
FLAT_CELLMGR_SPEF ?=
FLAT_CLOCKS ?= ideal
else
FLAT_TOP_SPEF ?= build/tre/final/final.spef
FLAT_LANE_SPEF ?= build/tre_lane/views/tre_lane.spef
FLAT_CELLMGR_SPEF ?= build/tre_cellmgr/views/tre_cellmgr.spef
FLAT_CLOCKS ?= propagated
endif
FLAT_SETTINGS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  FLAT_CELLMGR_NETLIST=$(FLAT_CELLMGR_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
  FLAT_CELLMGR_SPEF=$(FLAT_CELLMGR_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS)

FLAT_DIR ?= build/checks/flat_timing

flat-timing: scripts/flat_timing.sh scripts/flat_timing.tcl $(FLAT_SDC_FILES)
	@bash scripts/flat_timing.sh $(FLAT_DIR) "$(FLAT_CORNERS)" "$(FLAT_MODES)" $(FLAT_SETTINGS)

# One session: FLAT_CORNER, FLAT_MODE and FLAT_REPORT_DIR come from the
# caller
flat-timing-session:
	@test -n "$(FLAT_CORNER)" && test -n "$(FLAT_MODE)" && test -n "$(FLAT_REPORT_DIR)" || \
	  { echo "flat-timing-session: FLAT_CORNER, FLAT_MODE and FLAT_REPORT_DIR must be set"; exit 2; }
	@mkdir -p $(FLAT_REPORT_DIR)
	@FLAT_CORNER=$(FLAT_CORNER) SDC_MODE=$(FLAT_MODE) FLAT_REPORT_DIR=$(FLAT_REPORT_DIR) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLISTS="$(FLAT_LANE_NETLIST) $(FLAT_CELLMGR_NETLIST)" \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS) SDC_FILES="$(FLAT_SDC_FILES)" \
	  FLAT_BLOCK_SPEFS="$(if $(FLAT_LANE_SPEF),$(foreach lane,0 1 2 3,u_lane$(lane)=$(FLAT_LANE_SPEF))) \
	    $(if $(FLAT_CELLMGR_SPEF),u_cellmgr=$(FLAT_CELLMGR_SPEF))" \
	  $(call run_layout,scripts/flat_timing.tcl,$(FLAT_REPORT_DIR)/session.log)

test-flat-timing: scripts/flat_timing.sh scripts/flat_timing.tcl scripts/flat_timing_break.py scripts/flat_timing_test.sh
	@bash scripts/flat_timing_test.sh build/checks/flat_timing_test $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) \
	  $(FLAT_CELLMGR_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	  FLAT_CELLMGR_SPEF=$(FLAT_CELLMGR_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS)

# SLVT share of the standard cells at each level. Taps, fill and decaps
# are left out: the flow places them by rule, all of one flavour, so they
# would only dilute the share.
SLVT_LIMIT_PCT := 32

slvt-share: scripts/slvt_share.py scripts/def_sections.py
	@python3 scripts/slvt_share.py $(foreach level,$(CHECK_LEVELS),$(level)=$(call check_def,$(level))) \
	  --limit $(SLVT_LIMIT_PCT) --copies tre_lane=4 tre_cellmgr=1 tre=1 --report build/checks/slvt/$(CHECK_STAGE).txt

SLVT_TEST_LEVEL ?= tre_lane

test-slvt-share: scripts/slvt_share.py scripts/def_sections.py scripts/slvt_share_test.py $(call check_inputs,$(call check_def,$(SLVT_TEST_LEVEL)))
	@python3 scripts/slvt_share_test.py $(SLVT_TEST_LEVEL) $(call check_def,$(SLVT_TEST_LEVEL)) build/checks/slvt_test

# Starting utilization of each partition, at its floorplan, and the
# channels between partitions at the top, by the floorplan check's rules on
# the layout under check
define utilization_rules
utilization-$(1): scripts/check_floorplan.tcl $(call check_inputs,build/$(1)/fp/2_scan_swap.def $(call check_def,$(1)))
	@tclsh scripts/check_floorplan.tcl -rules utilization $(1) flow/$(1)/setup.tcl build/$(1)/fp/2_scan_swap.def \
	  $(call check_def,$(1))
endef

$(foreach level,$(CHECK_PARTITIONS),$(eval $(call utilization_rules,$(level))))

channels: scripts/check_floorplan.tcl
	@tclsh scripts/check_floorplan.tcl -rules channels tre flow/tre/setup.tcl build/tre/fp/2_scan_swap.def \
	  $(call check_def,tre) $(foreach level,$(CHECK_PARTITIONS),$(call check_lef,$(level)))

UTILIZATION_TEST_LEVEL ?= tre_lane

test-utilization: scripts/check_floorplan.tcl scripts/floorplan_rules_test.py \
    $(call check_inputs,$(call check_def,$(UTILIZATION_TEST_LEVEL)))
	@python3 scripts/floorplan_rules_test.py build/checks/utilization_test --partition $(UTILIZATION_TEST_LEVEL) \
	  flow/$(UTILIZATION_TEST_LEVEL)/setup.tcl build/$(UTILIZATION_TEST_LEVEL)/fp/2_scan_swap.def \
	  $(call check_def,$(UTILIZATION_TEST_LEVEL))

test-channels: scripts/check_floorplan.tcl scripts/floorplan_rules_test.py
	@python3 scripts/floorplan_rules_test.py build/checks/channels_test \
	  --top tre flow/tre/setup.tcl build/tre/fp/2_scan_swap.def $(call check_def,tre) \
	  --lefs $(foreach level,$(CHECK_PARTITIONS),$(call check_lef,$(level)))

# Every check on the routed outputs (checks-placed: on the placed ones),
# each run to its end, with a table of verdicts
ROUTED_CHECKS := flat_timing=flat-timing slvt_share=slvt-share \
  $(foreach level,$(CHECK_PARTITIONS),utilization_$(level)=utilization-$(level)) channels=channels \
  $(foreach level,$(CHECK_LEVELS),scan_shift_$(level)=scan-shift-$(level)) x_check=x-check-netlists

checks-routed:
	@bash scripts/checks_summary.sh build/checks/routed $(ROUTED_CHECKS) -- CHECK_STAGE=final

checks-placed:
	@bash scripts/checks_summary.sh build/checks/placed $(ROUTED_CHECKS) -- CHECK_STAGE=place CHECK_BUILD=no

# Failure tests of the checks, on the layouts under check
test-checks:
	@bash scripts/checks_summary.sh build/checks/tests_$(CHECK_STAGE) test_flat_timing=test-flat-timing \
	  test_slvt_share=test-slvt-share test_utilization=test-utilization test_channels=test-channels \
	  test_scan_shift=test-scan-shift \
	  test_scan_shift_top=test-scan-shift-top test_x_check_netlists=test-x-check-netlists -- CHECK_STAGE=$(CHECK_STAGE) \
	  CHECK_BUILD=no

# Continuous integration runs on the lane, which it places anyway
CI_TARGETS += scan-shift-tre_lane test-scan-shift x-check test-x-check test-slvt-share utilization-tre_lane test-utilization

# ECO revision of the manager: the instances that it adds and moves against
# the limit of the Plan (section ECO revision), the scan shift through its
# chains, the reset X check and the flat timing of the routed top with its
# netlist in place
ECO_CHECK_DIR := build/tre_cellmgr_eco/checks
ECO_BASE_DEF := build/tre_cellmgr/final/final.def
ECO_DEF := build/tre_cellmgr_eco/final/final.def
ECO_NETLIST := build/tre_cellmgr_eco/final/final.v
ECO_SIZE_LIMIT := 0.02
ECO_XCHECK_TOP ?= build/tre/final/final.v
ECO_XCHECK_LANE ?= build/tre_lane/final/final.v

.PHONY: eco-size test-eco-size scan-shift-tre_cellmgr_eco x-check-tre_cellmgr_eco flat-timing-eco checks-eco

eco-size: scripts/eco_size.py scripts/def_sections.py
	@mkdir -p $(ECO_CHECK_DIR)
	@python3 scripts/eco_size.py $(ECO_BASE_DEF) $(ECO_DEF) --limit $(ECO_SIZE_LIMIT) --report $(ECO_CHECK_DIR)/eco_size.txt

test-eco-size: scripts/eco_size.py scripts/def_sections.py scripts/eco_size_test.py
	@python3 scripts/eco_size_test.py $(ECO_BASE_DEF) $(ECO_DEF) $(ECO_CHECK_DIR)/eco_size_test --limit $(ECO_SIZE_LIMIT)

scan-shift-tre_cellmgr_eco: $(SCAN_SOURCES)
	@bash scripts/scan_shift.sh tre_cellmgr $(ECO_NETLIST) $(ECO_CHECK_DIR)/scan

x-check-tre_cellmgr_eco: $(XCHECK_SOURCES)
	@bash scripts/x_check.sh $(ECO_CHECK_DIR)/xcheck --netlists $(ECO_XCHECK_TOP) $(ECO_XCHECK_LANE) $(ECO_NETLIST)

# Flat timing of the routed top with the ECO manager's netlist and
# parasitics in place of the base manager's
flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing CHECK_STAGE=final FLAT_DIR=$(ECO_CHECK_DIR)/flat_timing \
	  FLAT_CELLMGR_NETLIST=$(ECO_NETLIST) FLAT_CELLMGR_SPEF=build/tre_cellmgr_eco/views/tre_cellmgr.spef

checks-eco:
	@bash scripts/checks_summary.sh $(ECO_CHECK_DIR)/summary eco_size=eco-size test_eco_size=test-eco-size \
	  flat_timing_eco=flat-timing-eco \
	  scan_shift_tre_cellmgr_eco=scan-shift-tre_cellmgr_eco x_check_tre_cellmgr_eco=x-check-tre_cellmgr_eco \
	  equivalence_tre_cellmgr_eco=eq-final-tre_cellmgr_eco

# Clock arrival of every sink of a routed level at SS, grouped by the cell
# that drives it, a report beside the sign-off and no check of its own
.PHONY: $(addprefix clock-arrivals-,$(CHECK_LEVELS))
$(addprefix clock-arrivals-,$(CHECK_LEVELS)): clock-arrivals-%: scripts/clock_arrivals.tcl
	@mkdir -p build/checks
	@echo "clock-arrivals: $*"
	@$(call stage_env,$*,func) SPEF_FILE=build/$*/final/final.spef ARRIVAL_REPORT=build/checks/clock_arrivals_$*.rpt \
	  $(call run_layout,scripts/clock_arrivals.tcl,build/checks/clock_arrivals_$*.log)
	@head -n 1 build/checks/clock_arrivals_$*.rpt | sed 's/^/  /'

# Hold cells of a routed level by endpoint class, a report beside the
# sign-off and no check of its own
.PHONY: hold-cells $(addprefix hold-cells-,$(CHECK_LEVELS))
hold-cells: $(addprefix hold-cells-,$(CHECK_LEVELS))

$(addprefix hold-cells-,$(CHECK_LEVELS)): hold-cells-%: scripts/hold_cells.tcl
	@mkdir -p build/checks
	@echo "hold-cells: $*"
	@$(call stage_env,$*,func) HOLD_STAGE=final HOLD_REPORT=build/checks/hold_cells_$*.rpt \
	  $(call run_layout,scripts/hold_cells.tcl,build/checks/hold_cells_$*.log)
	@sed 's/^/  /' build/checks/hold_cells_$*.rpt
