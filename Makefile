# Engine build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/layout.mk
include scripts/checks.mk
include eco/eco.mk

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

# Partitions that the top places as blocks. BLOCK_VIEWS=views takes the
# routed partitions' hand-off views (the slow Liberty named, the others
# found beside it), BLOCK_VIEWS=place the placed abstracts. By default the
# top takes the routed views once every partition has them.
BLOCK_VIEWS ?= $(if $(strip $(foreach p,$(PARTITIONS),$(if $(wildcard build/$(p)/views/$(p)_ss.lib),,$(p)))),place,views)
ifeq ($(BLOCK_VIEWS),views)
BLOCK_LEFS_tre := $(foreach p,$(PARTITIONS),build/$(p)/views/$(p).lef)
BLOCK_LIBS_tre := $(foreach p,$(PARTITIONS),build/$(p)/views/$(p)_ss.lib)
else
BLOCK_LEFS_tre := $(foreach p,$(PARTITIONS),build/$(p)/place/$(p).lef)
BLOCK_LIBS_tre := $(foreach p,$(PARTITIONS),build/$(p)/place/$(p).lib)
endif

# The top's own steps after its tree, and the partitions' layout that its
# GDS takes in
CLOCK_STEPS_tre := flow/tre/clock_trunk_cut.tcl flow/tre/clock_trunk.tcl flow/stages/clock_pins.tcl flow/stages/clock_taps.tcl \
  flow/stages/clock_trim.tcl flow/tre/clock_balance.tcl flow/tre/scan_enable.tcl
BLOCK_GDS_tre := $(foreach p,$(PARTITIONS),build/$(p)/final/final.gds)

# The top's own steps on its routed tree
ROUTED_STEPS_tre := flow/stages/clock_pins.tcl flow/stages/clock_routed.tcl

# Environment of a layout stage of level $(1) in SDC mode $(2), with the
# SDC files $(3) if given
stage_env = DESIGN=$(1) BUILD_DIR=build/$(1) NETLIST=$(SYNTH_NETLIST_$(1)) \
  SDC_FILES="$(if $(3),$(3),$(SYNTH_SDC_$(1)))" SDC_MODE=$(2) FILL_FROM=7_repair \
  $(if $(BLOCK_LEFS_$(1)),BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))")

# One stage of level $(1): $(2) output base under build/$(1), $(3) stage
# script, $(4) further inputs, $(5) SDC mode
define stage_rules
build/$(1)/$(2).stamp: $(FLOW_LIB) $(LAYOUT_HOOKS) $(STAGES)/$(3).tcl flow/$(1)/setup.tcl $(SYNTH_SDC_$(1)) \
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

# Picture of a DEF: $(1) level, $(2) picture base, $(3) DEF base, $(4)
# non-empty to draw the signal wires
define picture_rules
build/$(1)/$(2).png: build/$(1)/$(3).def $(STAGES)/picture.tcl
	@echo "picture: $$@"
	@DEF_FILE=build/$(1)/$(3).def IMAGE_FILE=$$@ $(if $(4),SHOW_WIRES=1) \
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

# Clock tree, routing and fill of level $(1)
define route_rules
$(call stage_rules,$(1),cts/6_cts,cts,build/$(1)/place/5_place.def flow/$(1)/clock.tcl $(STAGES)/scan_reorder.tcl $(CLOCK_STEPS_$(1)),flow)
$(call stage_rules,$(1),route/7_route,route,build/$(1)/cts/6_cts.def flow/$(1)/clock.tcl $(STAGES)/detail_route.tcl,flow)
build/$(1)/route/7_route.spef: build/$(1)/route/7_route.odb
$(call stage_rules,$(1),route/7_repair,route_repair,build/$(1)/route/7_route.def flow/$(1)/clock.tcl $(STAGES)/detail_route.tcl \
  $(ROUTED_STEPS_$(1)),flow)
$(call stage_rules,$(1),final/final,fill,build/$(1)/route/7_repair.def flow/$(1)/clock.tcl,flow)
build/$(1)/final/final.v build/$(1)/final/final.spef build/$(1)/final/vias.txt: build/$(1)/final/final.odb

$(foreach mode,func shift,$(foreach corner,ss ff,
$(call stage_timing_rules,$(1),cts,6_cts,$(mode),$(corner),)
$(call stage_timing_rules,$(1),route,7_repair,$(mode),$(corner),)
$(call stage_timing_rules,$(1),final,final,$(mode),$(corner),build/$(1)/final/final.spef)))

$(call picture_rules,$(1),final/$(1)_routed,final/final,1)

# Merge the cells' layout, and the partitions' own, into the routed DEF
build/$(1)/final/gds.stamp: build/$(1)/final/final.def build/$(1)/final/vias.txt $(STAGES)/gds.py \
    $(BLOCK_LEFS_$(1)) $(BLOCK_GDS_$(1)) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^))

build/$(1)/final/final.gds: build/$(1)/final/gds.stamp
	@echo "gds: $$@"
	@$(if $(BLOCK_GDS_$(1)),BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_GDS="$(BLOCK_GDS_$(1))") \
	  $$(call run_gds,$(1),build/$(1)/final/final.def,build/$(1)/final/vias.txt,$$@,build/$(1)/final/gds.log)

cts-$(1): build/$(1)/cts/6_cts.odb $(foreach mode,func shift,$(foreach corner,ss ff,build/$(1)/cts/timing_$(mode)_$(corner).rpt))
route-$(1): build/$(1)/route/7_repair.odb $(foreach mode,func shift,$(foreach corner,ss ff,build/$(1)/route/timing_$(mode)_$(corner).rpt))
final-$(1): build/$(1)/final/final.gds build/$(1)/final/final.v build/$(1)/final/$(1)_routed.png \
    $(foreach mode,func shift,$(foreach corner,ss ff,build/$(1)/final/timing_$(mode)_$(corner).rpt))
endef

# Timing report of a stage: $(1) level, $(2) folder, $(3) stage, $(4)
# mode, $(5) corner, $(6) SPEF of the routed wires if any
define stage_timing_rules
build/$(1)/$(2)/timing_$(4)_$(5).stamp: build/$(1)/$(2)/$(3).def $(FLOW_LIB) $(LAYOUT_HOOKS) $(STAGES)/timing.tcl \
    flow/$(1)/clock.tcl $(SYNTH_SDC_$(1)) $(BLOCK_LIBS_$(1)) $(6) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^))

build/$(1)/$(2)/timing_$(4)_$(5).rpt: build/$(1)/$(2)/timing_$(4)_$(5).stamp
	@echo "layout: $(1) $(3) timing, $(4) mode, $(5) corner"
	@$(call stage_env,$(1),$(4)) TIMING_STAGE=$(3) TIMING_CORNER=$(5) $(if $(6),SPEF_FILE=$(6)) REPORT_FILE=$$@.new \
	  $$(call run_layout,$(STAGES)/timing.tcl,build/$(1)/$(2)/timing_$(4)_$(5).log)
	@mv $$@.new $$@
	@head -n 2 $$@ | sed 's/^/  /'
endef

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# Hand-off views of a routed partition: the abstract, a Liberty view for
# each corner, each written in a session of its own from the partition's
# constraints without the port drivers, the parasitics, the netlist and
# the constraints used
define view_rules
build/$(1)/views/abstract.stamp: build/$(1)/final/final.def $(FLOW_LIB) $(LAYOUT_HOOKS) $(STAGES)/$(ABSTRACT_SCRIPT_$(1)).tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^))

build/$(1)/views/$(1).lef: build/$(1)/views/abstract.stamp
	@echo "layout: $(1) routed abstract"
	@$(call stage_env,$(1),func,constraints/$(1).sdc) ABSTRACT_STAGE=final VIEW_DIR=build/$(1)/views \
	  $$(call run_layout,$(STAGES)/$(ABSTRACT_SCRIPT_$(1)).tcl,build/$(1)/views/abstract.log)
	@grep -h '^flow:' build/$(1)/views/abstract.log | sed 's/^/  /'

$(foreach corner,ss tt ff,
build/$(1)/views/$(1)_$(corner).stamp: build/$(1)/final/final.def build/$(1)/final/final.spef $(FLOW_LIB) $(LAYOUT_HOOKS) \
    $(STAGES)/liberty.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).sdc FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^))

build/$(1)/views/$(1)_$(corner).lib: build/$(1)/views/$(1)_$(corner).stamp
	@echo "layout: $(1) $(corner) timing view"
	@$(call stage_env,$(1),func,constraints/$(1).sdc) VIEW_CORNER=$(corner) SPEF_FILE=build/$(1)/final/final.spef \
	  VIEW_FILE=$$@ $$(call run_layout,$(STAGES)/liberty.tcl,build/$(1)/views/$(1)_$(corner).log)
	@grep -h '^flow:' build/$(1)/views/$(1)_$(corner).log | sed 's/^/  /'
)

# Copies of the routed netlist, parasitics and constraints, renewed
# whenever their content differs, since the fill stage writes the first
# two beside its database without a rule of their own
build/$(1)/views/$(1).spef: build/$(1)/final/final.odb FORCE
	@mkdir -p $$(@D)
	@cmp -s build/$(1)/final/final.spef $$@ || { cp build/$(1)/final/final.spef $$@; echo "views: $$@ renewed"; }

build/$(1)/views/$(1).v: build/$(1)/final/final.odb FORCE
	@mkdir -p $$(@D)
	@cmp -s build/$(1)/final/final.v $$@ || { cp build/$(1)/final/final.v $$@; echo "views: $$@ renewed"; }

build/$(1)/views/$(1).sdc: constraints/$(1).sdc FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { cp $$< $$@; echo "views: $$@ renewed"; }

views-$(1): build/$(1)/views/$(1).lef $(foreach corner,ss tt ff,build/$(1)/views/$(1)_$(corner).lib) \
    build/$(1)/views/$(1).spef build/$(1)/views/$(1).v build/$(1)/views/$(1).sdc
endef

# The partitions' abstracts leave the top its M6 tracks, the engine's
# blocks every layer that it uses
ABSTRACT_SCRIPT_tre_lane := abstract
ABSTRACT_SCRIPT_tre_cellmgr := abstract
ABSTRACT_SCRIPT_tre := abstract_chip

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

.PHONY: $(addprefix cts-,$(LEVELS)) $(addprefix route-,$(LEVELS)) $(addprefix final-,$(LEVELS)) \
  $(addprefix views-,$(LEVELS))

# Check script's own test
test-check-floorplan: build/tre_lane/place/5_place.def
	@tclsh scripts/check_floorplan_test.tcl tre_lane flow/tre_lane/setup.tcl \
	  build/tre_lane/fp/2_scan_swap.def build/tre_lane/place/5_place.def

# Testbench groups of the sign-off, each level in its own folder
SIGNOFF_CORES ?= 8
BENCH_GROUPS ?= lock,design,bench,coverage,mutants

define bench_rules
bench-$(1):
	signoff run signoff/$(1).toml --only $(BENCH_GROUPS) -j $(SIGNOFF_CORES) --out build/signoff/$(1).bench
endef

$(foreach level,$(LEVELS),$(eval $(call bench_rules,$(level))))

.PHONY: model $(addprefix bench-,$(LEVELS))

# Model checks, outside CI
model:
	$(MAKE) -C model

# Cycle trace of port activity and link-bank accesses. trace-check
# compares it with the trace of the frozen RTL, which trace-record writes.
TRACE_REFERENCE := tests/cases/frozen_trace.txt.gz

.PHONY: trace trace-check trace-record
trace:
	bash tests/trace/run.sh

trace-check:
	bash tests/trace/run.sh $(TRACE_REFERENCE)

trace-record:
	bash tests/trace/run.sh record $(TRACE_REFERENCE)

# Whole rebuild and sign-off, outside CI: every level of both revisions
# to GDS, the hand-off views, the sign-off of each level (partitions
# first, since the top's run reads theirs, and the base revision before
# the ECO revision), then the project's own checks on the routed design of
# each revision. Before each level's run, make builds every file under build/
# that its configuration, the files that this includes and its design file
# name, so that a file added to a configuration is built with it. RECORD=1 renews runs/signoff.csv. RELEASE=1 applies the
# release bars, under which any open item fails, and compares the figures
# with that record, so it runs after a recording run and never with one. A
# failing level does not stop the others; the target fails at the end if any
# failed.
SIGNOFF_RUNS := tre_lane:base tre_cellmgr:base tre:base tre_cellmgr:eco tre:eco

.PHONY: signoff layout-all
layout-all:
	$(MAKE) final-tre_lane views-tre_lane final-tre_cellmgr views-tre_cellmgr
	$(MAKE) BLOCK_VIEWS=views final-tre views-tre
	$(MAKE) BLOCK_VIEWS=views final-tre_cellmgr_eco views-tre_cellmgr_eco final-tre_eco views-tre_eco

signoff: layout-all
	@if [ "$(RECORD)" = 1 ] && [ "$(RELEASE)" = 1 ]; then \
	  echo "signoff: RECORD=1 and RELEASE=1 need runs of their own"; exit 1; fi
	@failed=; \
	for run in $(SIGNOFF_RUNS); do \
	  level=$${run%%:*}; rev=$${run#*:}; \
	  out=build/signoff/$$level$$([ $$rev = base ] || echo _$$rev); \
	  echo "signoff: $$level, $$rev revision, in $$out"; \
	  inputs=$$(python3 scripts/signoff_inputs.py signoff/$$level.toml rev=$$rev) && \
	    $(MAKE) BLOCK_VIEWS=views $$inputs || { failed="$$failed $$level:$$rev:inputs"; continue; }; \
	  signoff run signoff/$$level.toml $$([ $$rev = base ] || echo -D rev=$$rev) -j $(SIGNOFF_CORES) --out $$out \
	    $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release) \
	    || failed="$$failed $$level:$$rev"; \
	done; \
	$(MAKE) checks-routed CHECK_STAGE=final || failed="$$failed own-checks"; \
	$(MAKE) checks-eco || failed="$$failed own-checks-eco"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every level of both revisions and every own check passed"

# Continuous integration: the testbench of every level with coverage and
# mutants, the lane through placement, its checks, the placed netlist's
# equivalence, the early sign-off of every level, the cycle trace
# against the frozen RTL's, and the time-base reset test
CI_TARGETS += $(addprefix bench-,$(LEVELS)) \
  place-tre_lane check-floorplan-tre_lane test-check-floorplan eq-placed-tre_lane \
  early-tre_lane early-synth-tre_cellmgr early-synth-tre trace-check timebase-check

ci: $(CI_TARGETS)

include flow/eco.mk
include flow/views.mk
