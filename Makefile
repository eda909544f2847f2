# Engine build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/layout.mk
include scripts/checks.mk

PARTITIONS := tre_lane tre_cellmgr
LEVELS := $(PARTITIONS) tre

FLOW_LIB := flow/lib.tcl
STAGES := flow/stages

.PHONY: FORCE all ci $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
  $(addprefix check-floorplan-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix early-synth-,$(LEVELS)) \
  $(addprefix abstract-,$(PARTITIONS)) test-check-floorplan

all: $(addprefix place-,$(LEVELS))

# Content stamps: a stamp is rewritten only when the sum of its inputs'
# contents changes, so that a stage reruns for a changed input and never
# for a date alone
define write_stamp
@mkdir -p $(@D)
@sha256sum $(1) | sha256sum | cut -c1-64 > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Partitions that the top places as blocks
BLOCK_LEFS_tre := $(foreach p,$(PARTITIONS),build/$(p)/place/$(p).lef)
BLOCK_LIBS_tre := $(foreach p,$(PARTITIONS),build/$(p)/place/$(p).lib)

# Environment of a layout stage of level $(1) in SDC mode $(2), with the
# SDC files $(3) if given
stage_env = DESIGN=$(1) BUILD_DIR=build/$(1) NETLIST=$(SYNTH_NETLIST_$(1)) \
  SDC_FILES="$(if $(3),$(3),$(SYNTH_SDC_$(1)))" SDC_MODE=$(2) \
  $(if $(BLOCK_LEFS_$(1)),BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))")

# One stage of level $(1): $(2) output base under build/$(1), $(3) stage
# script, $(4) further inputs, $(5) SDC mode
define stage_rules
build/$(1)/$(2).stamp: $(FLOW_LIB) $(STAGES)/$(3).tcl flow/$(1)/setup.tcl $(SYNTH_SDC_$(1)) \
    $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(4) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^))

build/$(1)/$(2).odb build/$(1)/$(2).def &: build/$(1)/$(2).stamp
	@echo "layout: $(1) $(3)"
	@start=$$$$(date +%s); \
	  $(call stage_env,$(1),$(5)) $$(call run_layout,$(STAGES)/$(3).tcl,build/$(1)/$(2).log); \
	  grep -h '^flow:' build/$(1)/$(2).log | sed 's/^/  /'; \
	  echo "layout: $(1) $(3) took $$$$(( $$$$(date +%s) - start )) s"
endef

# Timing report of the placed level $(1) in SDC mode $(2)
define timing_rules
build/$(1)/place/timing_$(2).stamp: build/$(1)/place/5_place.def $(FLOW_LIB) $(STAGES)/timing.tcl \
    $(SYNTH_SDC_$(1)) $(BLOCK_LIBS_$(1)) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^))

build/$(1)/place/timing_$(2).rpt: build/$(1)/place/timing_$(2).stamp
	@echo "layout: $(1) placed timing, $(2) mode"
	@$(call stage_env,$(1),$(2)) REPORT_FILE=$$@.new $$(call run_layout,$(STAGES)/timing.tcl,build/$(1)/place/timing_$(2).log)
	@mv $$@.new $$@
	@head -n 2 $$@ | sed 's/^/  /'
endef

# Picture of a DEF: $(1) level, $(2) picture base, $(3) DEF base
define picture_rules
build/$(1)/$(2).png: build/$(1)/$(3).def $(STAGES)/picture.tcl
	@echo "picture: $$@"
	@DEF_FILE=build/$(1)/$(3).def IMAGE_FILE=$$@ \
	  $(if $(BLOCK_LEFS_$(1)),BLOCK_LEFS="$(BLOCK_LEFS_$(1))") \
	  $$(call run_picture,$(STAGES)/picture.tcl,build/$(1)/$(2).log)
endef

define level_layout_rules
$(call stage_rules,$(1),fp/1_floorplan,floorplan,$(SYNTH_NETLIST_$(1)) flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/grid.tcl),flow)
$(call stage_rules,$(1),fp/2_scan_swap,scan_swap,build/$(1)/fp/1_floorplan.def,flow)
$(call stage_rules,$(1),place/3_global_place,global_place,build/$(1)/fp/2_scan_swap.def,flow)
$(call stage_rules,$(1),place/4_scan_stitch,scan_stitch,build/$(1)/place/3_global_place.def,flow)
$(call stage_rules,$(1),place/5_place,place,build/$(1)/place/4_scan_stitch.def $(STAGES)/spares.tcl,flow)
$(call timing_rules,$(1),func)
$(call timing_rules,$(1),shift)
$(call picture_rules,$(1),fp/$(1)_floorplan,fp/2_scan_swap)
$(call picture_rules,$(1),place/$(1)_placed,place/5_place)

PLACED_NETLIST_$(1) := build/$(1)/place/5_place.v
build/$(1)/place/5_place.v: build/$(1)/place/5_place.odb
eq-placed-$(1): build/$(1)/place/5_place.v

floorplan-$(1): build/$(1)/fp/2_scan_swap.odb build/$(1)/fp/$(1)_floorplan.png

place-$(1): build/$(1)/place/5_place.odb build/$(1)/place/timing_func.rpt build/$(1)/place/timing_shift.rpt \
    build/$(1)/place/$(1)_placed.png

check-floorplan-$(1): build/$(1)/place/5_place.def
	@tclsh scripts/check_floorplan.tcl $(1) flow/$(1)/setup.tcl build/$(1)/fp/2_scan_swap.def \
	  build/$(1)/place/5_place.def $(BLOCK_LEFS_$(1))

# Constraints and taps of the placed level, before routing, or of the
# synthesized netlist where the level is not placed
early-$(1): build/$(1)/place/5_place.def
	signoff run signoff/$(1).toml --early build/$(1)/place/5_place.def

early-synth-$(1): $(SYNTH_NETLIST_$(1))
	signoff run signoff/$(1).toml --early $(SYNTH_NETLIST_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call level_layout_rules,$(level))))

# Placed partitions as blocks for the top. The timing view leaves out the
# port drivers and derates, which the top's own constraints give.
define abstract_rules
build/$(1)/place/abstract.stamp: build/$(1)/place/5_place.def $(FLOW_LIB) $(STAGES)/abstract.tcl constraints/$(1).sdc FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^))

build/$(1)/place/$(1).lef build/$(1)/place/$(1).lib &: build/$(1)/place/abstract.stamp
	@echo "layout: $(1) abstract"
	@$(call stage_env,$(1),func,constraints/$(1).sdc) $$(call run_layout,$(STAGES)/abstract.tcl,build/$(1)/place/abstract.log)
	@grep -h '^flow:' build/$(1)/place/abstract.log | sed 's/^/  /'

abstract-$(1): build/$(1)/place/$(1).lef
endef

$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

# Check script's own test
test-check-floorplan: build/tre_lane/place/5_place.def
	@tclsh scripts/check_floorplan_test.tcl tre_lane flow/tre_lane/setup.tcl \
	  build/tre_lane/fp/2_scan_swap.def build/tre_lane/place/5_place.def

# Testbench groups of the sign-off, each level in its own folder
SIGNOFF_CORES ?= 8
BENCH_GROUPS ?= lock,design,bench,mutants

define bench_rules
bench-$(1):
	signoff run signoff/$(1).toml --only $(BENCH_GROUPS) -j $(SIGNOFF_CORES) --out build/signoff/$(1).bench
endef

$(foreach level,$(LEVELS),$(eval $(call bench_rules,$(level))))

.PHONY: model $(addprefix bench-,$(LEVELS))

# Model checks, outside CI
model:
	$(MAKE) -C model

# Cycle trace of port activity and link-bank accesses; with
# TRACE_REFERENCE=FILE it is compared with that trace
.PHONY: trace
trace:
	bash tests/trace/run.sh $(TRACE_REFERENCE)

# Continuous integration: the testbench of every level, the lane through
# placement, its checks, the placed netlist's equivalence, and the early
# sign-off of every level
CI_TARGETS += $(addprefix bench-,$(LEVELS)) \
  place-tre_lane check-floorplan-tre_lane test-check-floorplan eq-placed-tre_lane \
  early-tre_lane early-synth-tre_cellmgr early-synth-tre

ci: $(CI_TARGETS)
