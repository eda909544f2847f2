# Cell manager ECO revision

ECO_DESIGN := tre_cellmgr
ECO_BUILD := build/tre_cellmgr_eco
ECO_BASE := build/$(ECO_DESIGN)/final
ECO_FROZEN_EXCEPT := $(ECO_BUILD)/eco/frozen_except.toml
ECO_BASE_ARBITER := rtl/tre_cellmgr_retarb.sv
ECO_NEW_ARBITER := build/eco/src/rtl/tre_cellmgr_retarb.sv
ECO_SETTINGS := flow/$(ECO_DESIGN)/setup.tcl flow/$(ECO_DESIGN)/clock.tcl flow/$(ECO_DESIGN)/eco.tcl

.PHONY: final-tre_cellmgr_eco views-tre_cellmgr_eco

include tools/eco_arbiter.mk

# Environment of a layout session on the ECO revision in SDC mode $(1),
# with the SDC files $(2) if given
eco_env = DESIGN=$(ECO_DESIGN) BUILD_DIR=$(ECO_BUILD) SDC_FILES="$(if $(2),$(2),$(SYNTH_SDC_$(ECO_DESIGN)))" \
  SDC_MODE=$(1) FILL_FROM=7_repair

# Patch the base's routed database, route the changes and check timing
$(ECO_BUILD)/route/7_repair.stamp: $(ECO_BASE)/final.odb $(ECO_BUILD)/eco/base/retarb.v $(ECO_BUILD)/eco/new/retarb.v \
    $(FLOW_LIB) $(LAYOUT_HOOKS) $(STAGES)/eco.tcl $(STAGES)/eco_plan.py $(STAGES)/detail_route.tcl $(ECO_SETTINGS) \
    $(SYNTH_SDC_$(ECO_DESIGN)) FORCE
	$(call write_stamp,$(filter-out FORCE,$^))

# The stage also writes the removed cells as the sign-off's frozen exceptions
$(ECO_BUILD)/route/7_repair.odb $(ECO_BUILD)/route/7_repair.def $(ECO_FROZEN_EXCEPT) &: $(ECO_BUILD)/route/7_repair.stamp
	@echo "layout: $(ECO_DESIGN) ECO on $(ECO_BASE)/final.odb"
	@mkdir -p $(ECO_BUILD)/route
	@start=$$(date +%s); \
	  $(call eco_env,flow) ECO_BASE_DB=$(ECO_BASE)/final.odb ECO_BASE_MODULE=$(ECO_BUILD)/eco/base/retarb.v \
	  ECO_NEW_MODULE=$(ECO_BUILD)/eco/new/retarb.v $(call run_layout,$(STAGES)/eco.tcl,$(ECO_BUILD)/route/eco.log); \
	  grep -hE '^(flow|eco-plan):' $(ECO_BUILD)/route/eco.log | grep -v 'eco-plan: input ' | sed 's/^/  /'; \
	  echo "layout: $(ECO_DESIGN) ECO took $$(( $$(date +%s) - start )) s"

# Fill the rows again and write the final outputs
$(ECO_BUILD)/final/final.stamp: $(ECO_BUILD)/route/7_repair.def $(FLOW_LIB) $(LAYOUT_HOOKS) $(STAGES)/fill.tcl \
    $(ECO_SETTINGS) FORCE
	$(call write_stamp,$(filter-out FORCE,$^))

$(ECO_BUILD)/final/final.odb $(ECO_BUILD)/final/final.def &: $(ECO_BUILD)/final/final.stamp
	@echo "layout: $(ECO_DESIGN) ECO fill"
	@mkdir -p $(ECO_BUILD)/final
	@$(call eco_env,flow) $(call run_layout,$(STAGES)/fill.tcl,$(ECO_BUILD)/final/final.log)
	@grep -h '^flow:' $(ECO_BUILD)/final/final.log | sed 's/^/  /'

$(ECO_BUILD)/final/final.v $(ECO_BUILD)/final/final.spef $(ECO_BUILD)/final/vias.txt: $(ECO_BUILD)/final/final.odb

# Timing of the routed ECO in mode $(1) at corner $(2)
define eco_timing_rule
$(ECO_BUILD)/final/timing_$(1)_$(2).stamp: $(ECO_BUILD)/final/final.def $(ECO_BUILD)/final/final.spef $(FLOW_LIB) \
    $(LAYOUT_HOOKS) $(STAGES)/timing.tcl $(ECO_SETTINGS) $(SYNTH_SDC_$(ECO_DESIGN)) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^))

$(ECO_BUILD)/final/timing_$(1)_$(2).rpt: $(ECO_BUILD)/final/timing_$(1)_$(2).stamp
	@echo "layout: $(ECO_DESIGN) ECO timing, $(1) mode, $(2) corner"
	@$(call eco_env,$(1)) TIMING_STAGE=final TIMING_CORNER=$(2) SPEF_FILE=$(ECO_BUILD)/final/final.spef \
	  REPORT_FILE=$$@.new $$(call run_layout,$(STAGES)/timing.tcl,$(ECO_BUILD)/final/timing_$(1)_$(2).log)
	@mv $$@.new $$@
	@head -n 2 $$@ | sed 's/^/  /'
endef

$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call eco_timing_rule,$(mode),$(corner)))))

# Picture and GDS
$(ECO_BUILD)/final/tre_cellmgr_eco_routed.png: $(ECO_BUILD)/final/final.def $(STAGES)/picture.tcl
	@echo "picture: $@"
	@DEF_FILE=$(ECO_BUILD)/final/final.def IMAGE_FILE=$@ SHOW_WIRES=1 \
	  $(call run_picture,$(STAGES)/picture.tcl,$(ECO_BUILD)/final/tre_cellmgr_eco_routed.log)

$(ECO_BUILD)/final/gds.stamp: $(ECO_BUILD)/final/final.def $(ECO_BUILD)/final/vias.txt $(STAGES)/gds.py FORCE
	$(call write_stamp,$(filter-out FORCE,$^))

$(ECO_BUILD)/final/final.gds: $(ECO_BUILD)/final/gds.stamp
	@echo "gds: $@"
	@$(call run_gds,$(ECO_DESIGN),$(ECO_BUILD)/final/final.def,$(ECO_BUILD)/final/vias.txt,$@,$(ECO_BUILD)/final/gds.log)

final-tre_cellmgr_eco: $(ECO_BUILD)/final/final.gds $(ECO_BUILD)/final/final.v $(ECO_BUILD)/final/tre_cellmgr_eco_routed.png \
    $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO_BUILD)/final/timing_$(mode)_$(corner).rpt))

# Hand-off views, as the base's, under the manager's own name
$(ECO_BUILD)/views/abstract.stamp: $(ECO_BUILD)/final/final.def $(FLOW_LIB) $(LAYOUT_HOOKS) $(STAGES)/abstract.tcl \
    $(ECO_SETTINGS) FORCE
	$(call write_stamp,$(filter-out FORCE,$^))

$(ECO_BUILD)/views/$(ECO_DESIGN).lef: $(ECO_BUILD)/views/abstract.stamp
	@echo "layout: $(ECO_DESIGN) ECO routed abstract"
	@$(call eco_env,func,constraints/$(ECO_DESIGN).sdc) ABSTRACT_STAGE=final VIEW_DIR=$(ECO_BUILD)/views \
	  $(call run_layout,$(STAGES)/abstract.tcl,$(ECO_BUILD)/views/abstract.log)
	@grep -h '^flow:' $(ECO_BUILD)/views/abstract.log | sed 's/^/  /'

define eco_view_rule
$(ECO_BUILD)/views/$(ECO_DESIGN)_$(1).stamp: $(ECO_BUILD)/final/final.def $(ECO_BUILD)/final/final.spef $(FLOW_LIB) \
    $(LAYOUT_HOOKS) $(STAGES)/liberty.tcl $(ECO_SETTINGS) constraints/$(ECO_DESIGN).sdc FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^))

$(ECO_BUILD)/views/$(ECO_DESIGN)_$(1).lib: $(ECO_BUILD)/views/$(ECO_DESIGN)_$(1).stamp
	@echo "layout: $(ECO_DESIGN) ECO $(1) timing view"
	@$(call eco_env,func,constraints/$(ECO_DESIGN).sdc) VIEW_CORNER=$(1) SPEF_FILE=$(ECO_BUILD)/final/final.spef \
	  VIEW_FILE=$$@ $$(call run_layout,$(STAGES)/liberty.tcl,$(ECO_BUILD)/views/$(ECO_DESIGN)_$(1).log)
	@grep -h '^flow:' $(ECO_BUILD)/views/$(ECO_DESIGN)_$(1).log | sed 's/^/  /'
endef

$(foreach corner,ss tt ff,$(eval $(call eco_view_rule,$(corner))))

$(ECO_BUILD)/views/$(ECO_DESIGN).spef: $(ECO_BUILD)/final/final.odb FORCE
	@mkdir -p $(@D)
	@cmp -s $(ECO_BUILD)/final/final.spef $@ || { cp $(ECO_BUILD)/final/final.spef $@; echo "views: $@ renewed"; }

$(ECO_BUILD)/views/$(ECO_DESIGN).v: $(ECO_BUILD)/final/final.odb FORCE
	@mkdir -p $(@D)
	@cmp -s $(ECO_BUILD)/final/final.v $@ || { cp $(ECO_BUILD)/final/final.v $@; echo "views: $@ renewed"; }

$(ECO_BUILD)/views/$(ECO_DESIGN).sdc: constraints/$(ECO_DESIGN).sdc FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; echo "views: $@ renewed"; }

views-tre_cellmgr_eco: $(ECO_BUILD)/views/$(ECO_DESIGN).lef \
    $(foreach corner,ss tt ff,$(ECO_BUILD)/views/$(ECO_DESIGN)_$(corner).lib) \
    $(ECO_BUILD)/views/$(ECO_DESIGN).spef $(ECO_BUILD)/views/$(ECO_DESIGN).v $(ECO_BUILD)/views/$(ECO_DESIGN).sdc

# Engine top of the ECO revision: the base top's routed layout with the ECO
# manager's layout merged into its GDS, and the top's timing views written
# against the ECO manager's views. The top's netlist, parasitics and
# constraints are the base revision's.
ECO_TOP_BUILD := build/tre_eco
ECO_TOP_LEFS := build/tre_lane/views/tre_lane.lef $(ECO_BUILD)/views/$(ECO_DESIGN).lef
ECO_TOP_LIBS := build/tre_lane/views/tre_lane_ss.lib $(ECO_BUILD)/views/$(ECO_DESIGN)_ss.lib
ECO_TOP_GDS := build/tre_lane/final/final.gds $(ECO_BUILD)/final/final.gds

.PHONY: final-tre_eco views-tre_eco

$(ECO_TOP_BUILD)/final/gds.stamp: build/tre/final/final.def build/tre/final/vias.txt $(STAGES)/gds.py \
    $(ECO_TOP_LEFS) $(ECO_TOP_GDS) FORCE
	$(call write_stamp,$(filter-out FORCE,$^))

$(ECO_TOP_BUILD)/final/final.gds: $(ECO_TOP_BUILD)/final/gds.stamp
	@echo "gds: $@"
	@mkdir -p $(@D)
	@BLOCK_LEFS="$(ECO_TOP_LEFS)" BLOCK_GDS="$(ECO_TOP_GDS)" \
	  $(call run_gds,tre,build/tre/final/final.def,build/tre/final/vias.txt,$@,$(ECO_TOP_BUILD)/final/gds.log)

final-tre_eco: $(ECO_TOP_BUILD)/final/final.gds

define eco_top_view_rule
$(ECO_TOP_BUILD)/views/tre_$(1).stamp: build/tre/final/final.def build/tre/final/final.spef $(FLOW_LIB) $(LAYOUT_HOOKS) \
    $(STAGES)/liberty.tcl flow/tre/setup.tcl flow/tre/clock.tcl constraints/tre.sdc $(ECO_TOP_LIBS) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^))

$(ECO_TOP_BUILD)/views/tre_$(1).lib: $(ECO_TOP_BUILD)/views/tre_$(1).stamp
	@echo "layout: tre ECO $(1) timing view"
	@mkdir -p $$(@D)
	@DESIGN=tre BUILD_DIR=build/tre SDC_FILES=constraints/tre.sdc SDC_MODE=func BLOCK_LEFS="$(ECO_TOP_LEFS)" \
	  BLOCK_LIBS="$(ECO_TOP_LIBS)" VIEW_CORNER=$(1) SPEF_FILE=build/tre/final/final.spef VIEW_FILE=$$@ \
	  $$(call run_layout,$(STAGES)/liberty.tcl,$(ECO_TOP_BUILD)/views/tre_$(1).log)
	@grep -h '^flow:' $(ECO_TOP_BUILD)/views/tre_$(1).log | sed 's/^/  /'
endef

$(foreach corner,ss tt ff,$(eval $(call eco_top_view_rule,$(corner))))

# The abstract, netlist, parasitics and constraints are the base top's
$(ECO_TOP_BUILD)/views/%: build/tre/views/% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; echo "views: $@ renewed"; }

views-tre_eco: $(foreach corner,ss tt ff,$(ECO_TOP_BUILD)/views/tre_$(corner).lib) \
  $(addprefix $(ECO_TOP_BUILD)/views/,tre.lef tre.v tre.spef tre.sdc)
