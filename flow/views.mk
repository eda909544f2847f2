# Hand-off constraints, parasitics and shift-mode timing views

HANDOFF_LEVELS := tre_lane tre_cellmgr tre tre_cellmgr_eco tre_eco
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
SHIFT_VIEW_CORNERS := ss ff
HANDOFF_STA ?= sta
HANDOFF_OPENROAD ?= openroad
HANDOFF_THREADS ?= 1

# Sign-off run whose slacks the check compares with: the whole run by
# default, or a run of the slack check alone in build/signoff/LEVEL_slack
# with HANDOFF_REFERENCE_SUFFIX=_slack
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_REFERENCE_SUFFIX ?=
HANDOFF_LIMIT_PS ?= 1.0

# Module, routed layout and partitions of each level. The ECO top is the
# base top's layout with the ECO manager's views.
HANDOFF_DESIGN_tre_lane := tre_lane
HANDOFF_DESIGN_tre_cellmgr := tre_cellmgr
HANDOFF_DESIGN_tre := tre
HANDOFF_DESIGN_tre_cellmgr_eco := tre_cellmgr
HANDOFF_DESIGN_tre_eco := tre

HANDOFF_LAYOUT_tre_lane := build/tre_lane
HANDOFF_LAYOUT_tre_cellmgr := build/tre_cellmgr
HANDOFF_LAYOUT_tre := build/tre
HANDOFF_LAYOUT_tre_cellmgr_eco := build/tre_cellmgr_eco
HANDOFF_LAYOUT_tre_eco := build/tre

HANDOFF_SETTINGS_tre_cellmgr_eco := flow/tre_cellmgr/eco.tcl

HANDOFF_MANAGER_tre := build/tre_cellmgr/views
HANDOFF_MANAGER_tre_eco := build/tre_cellmgr_eco/views
handoff_block_lefs = $(if $(HANDOFF_MANAGER_$(1)),build/tre_lane/views/tre_lane.lef $(HANDOFF_MANAGER_$(1))/tre_cellmgr.lef)
handoff_block_libs = $(if $(HANDOFF_MANAGER_$(1)),build/tre_lane/views/tre_lane$(2)_ss.lib \
  $(HANDOFF_MANAGER_$(1))/tre_cellmgr$(2)_ss.lib)
handoff_corner_libs = $(foreach lib,$(1),$(patsubst %_ss.lib,%_$(2).lib,$(lib)))

# The kit's sequential cells for the plain timer, without the condition on
# the clock gates' first fall arc (ENA + !ENA * SE). With test_mode high
# that condition holds, and the timer then drops the gate's unconditional
# arc, the only one that passes the rising clock, so every register behind
# a gate loses its clock in shift mode. Sign-off reads the cells so too.
HANDOFF_LIBERTY_DIR := build/handoff/liberty
HANDOFF_KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_SEQ_LIBS := $(foreach tag,R L SL,$(foreach corner,SS TT FF,$(HANDOFF_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(tag)VT_$(corner)_nldm_220123.lib))

$(HANDOFF_LIBERTY_DIR)/%.lib: $(HANDOFF_KIT_LIBERTY)/%.lib
	@mkdir -p $(@D)
	@awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && previous ~ /timing_type : combinational_fall;/ { dropped++; next } \
	  { print; previous = $$0 } END { if (!dropped) exit 1 }' $< > $@.new \
	  || { echo "handoff: no clock gate condition found in $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "handoff: $@, clock gate conditions dropped"

# Hand-off views of level $(1): $(2) module, $(3) views folder, $(4)
# routed layout
define handoff_rules
HANDOFF_SPEF_$(1) := $(3)/$(2)_rcx.spef
HANDOFF_SDC_FILES_$(1) := constraints/drive.sdc constraints/$(2).sdc

# Extract the routed wires again for the hand-off, as sign-off extracts
# them. The router's own extraction, which the layout stages and the
# Liberty views use, reads 14 to 19% more capacitance per net, and moved
# the lane's port slacks by up to 9 ps against sign-off's.
build/$(1)/handoff/spef.stamp: $(4)/final/final.def $(STAGES)/handoff_spef.tcl $(call handoff_block_lefs,$(1)) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^))

$(3)/$(2)_rcx.spef: build/$(1)/handoff/spef.stamp
	@echo "handoff: $(1) parasitics"
	@mkdir -p $(3)
	@DEF_FILE=$(4)/final/final.def SPEF_FILE=$$@ $(if $(HANDOFF_MANAGER_$(1)),BLOCK_LEFS="$(call handoff_block_lefs,$(1))") \
	  $(HANDOFF_OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit $(STAGES)/handoff_spef.tcl \
	  > build/$(1)/handoff/spef.log 2>&1 || { tail -n 30 build/$(1)/handoff/spef.log; rm -f $$@; exit 1; }

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_sdc_rules,$(1),$(2),$(3),$(mode),$(corner))))

$(foreach corner,$(SHIFT_VIEW_CORNERS),
$(call shift_view_rules,$(1),$(2),$(3),$(4),$(corner)))

views-$(1): $(3)/$(2)_rcx.spef $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(3)/$(2)_$(mode)_$(corner).sdc)) \
  $(foreach corner,$(SHIFT_VIEW_CORNERS),$(3)/$(2)_shift_$(corner).lib)

# Time the hand-off views in a plain timer and compare every port's slack
# with sign-off's
handoff-check-$(1): $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),build/$(1)/handoff/paths_$(mode)_$(corner).tsv))
	@failed=; \
	for run in $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner))); do \
	  mode=$$$${run%%:*}; corner=$$$${run#*:}; \
	  python3 $(STAGES)/handoff_compare.py --limit-ps $(HANDOFF_LIMIT_PS) "$(1) $$$$mode $$$${corner^^}" \
	    $(HANDOFF_SIGNOFF_DIR)/$(1)$(HANDOFF_REFERENCE_SUFFIX)/timing/$$$$mode/$$$${corner^^}/sta.tsv \
	    build/$(1)/handoff/paths_$$$${mode}_$$$$corner.tsv build/$(1)/handoff/ports_$$$${mode}_$$$$corner.tsv \
	    || failed="$$$$failed $$$$mode:$$$$corner"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "handoff-check: $(1) FAIL in$$$$failed"; exit 1; fi; \
	echo "handoff-check: $(1) PASS, every port within $(HANDOFF_LIMIT_PS) ps of sign-off in both modes at every corner"
endef

# Plain constraints of level $(1) in mode $(4) at corner $(5), and the
# worst paths that the plain timer finds with them. The constraints are
# written in a session with the layout database, since the sign-off
# command's SDC helper leaves the macros out of the mean only where it can
# tell them.
define handoff_sdc_rules
build/$(1)/handoff/$(4)_$(5).stamp: $(3)/$(2).v $(3)/$(2)_rcx.spef $$(HANDOFF_SDC_FILES_$(1)) $(STAGES)/handoff_sdc.tcl \
    $(call handoff_block_lefs,$(1)) \
    $(STAGES)/handoff_read.tcl $(HANDOFF_SEQ_LIBS) $(call handoff_corner_libs,$(call handoff_block_libs,$(1)),$(5)) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^))

$(3)/$(2)_$(4)_$(5).sdc: build/$(1)/handoff/$(4)_$(5).stamp
	@echo "handoff: $(1) constraints, $(4) mode, $(5) corner"
	@DESIGN=$(2) VIEW_DIR=$(3) VIEW_CORNER=$(5) HANDOFF_SPEF=$(3)/$(2)_rcx.spef HANDOFF_LIBERTY_DIR=$(HANDOFF_LIBERTY_DIR) SDC_MODE=$(4) \
	  SDC_FILES="$$(HANDOFF_SDC_FILES_$(1))" HANDOFF_SDC=$$@ \
	  $(if $(HANDOFF_MANAGER_$(1)),BLOCK_LEFS="$(call handoff_block_lefs,$(1))" BLOCK_LIBS="$(call handoff_block_libs,$(1))") \
	  $(HANDOFF_OPENROAD) -no_splash -threads 1 -exit $(STAGES)/handoff_sdc.tcl > build/$(1)/handoff/sdc_$(4)_$(5).log 2>&1 \
	  || { tail -n 30 build/$(1)/handoff/sdc_$(4)_$(5).log; rm -f $$@; exit 1; }
	@grep -h '^handoff:' build/$(1)/handoff/sdc_$(4)_$(5).log | sed 's/^/  /'

build/$(1)/handoff/paths_$(4)_$(5).tsv: $(3)/$(2)_$(4)_$(5).sdc $(STAGES)/handoff_check.tcl $(STAGES)/handoff_read.tcl
	@echo "handoff: $(1) timing the views, $(4) mode, $(5) corner"
	@DESIGN=$(2) VIEW_DIR=$(3) VIEW_CORNER=$(5) HANDOFF_SPEF=$(3)/$(2)_rcx.spef HANDOFF_LIBERTY_DIR=$(HANDOFF_LIBERTY_DIR) \
	  SDC_FILES=$$< PATHS_FILE=$$@.new \
	  $(if $(HANDOFF_MANAGER_$(1)),BLOCK_LIBS="$(call handoff_block_libs,$(1))") \
	  $(HANDOFF_STA) -no_splash -exit $(STAGES)/handoff_check.tcl > build/$(1)/handoff/paths_$(4)_$(5).log 2>&1 \
	  || { tail -n 30 build/$(1)/handoff/paths_$(4)_$(5).log; exit 1; }
	@mv $$@.new $$@
endef

# Shift-mode Liberty view of level $(1) at corner $(5), written as the
# functional ones are, on the partitions' shift-mode views
define shift_view_rules
$(3)/$(2)_shift_$(5).stamp: $(4)/final/final.def $(4)/final/final.spef $(FLOW_LIB) $(LAYOUT_HOOKS) $(STAGES)/liberty_shift.tcl \
    flow/$(2)/setup.tcl flow/$(2)/clock.tcl $(HANDOFF_SETTINGS_$(1)) constraints/$(2).sdc \
    $(call handoff_corner_libs,$(call handoff_block_libs,$(1),_shift),$(5)) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^))

$(3)/$(2)_shift_$(5).lib: $(3)/$(2)_shift_$(5).stamp
	@echo "layout: $(1) $(5) shift-mode timing view"
	@mkdir -p $(3)
	@DESIGN=$(2) BUILD_DIR=$(4) SDC_FILES=constraints/$(2).sdc SDC_MODE=shift FILL_FROM=7_repair \
	  $(if $(HANDOFF_MANAGER_$(1)),BLOCK_LEFS="$(call handoff_block_lefs,$(1))" BLOCK_LIBS="$(call handoff_block_libs,$(1),_shift)") \
	  VIEW_CORNER=$(5) SPEF_FILE=$(4)/final/final.spef VIEW_FILE=$$@ \
	  $$(call run_layout,$(STAGES)/liberty_shift.tcl,$(3)/$(2)_shift_$(5).log)
	@grep -h '^flow:' $(3)/$(2)_shift_$(5).log | sed 's/^/  /'
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level),$(HANDOFF_DESIGN_$(level)),build/$(level)/views,$(HANDOFF_LAYOUT_$(level)))))

.PHONY: handoff-check $(addprefix handoff-check-,$(HANDOFF_LEVELS)) test-handoff-check

handoff-check: $(addprefix handoff-check-,$(HANDOFF_LEVELS))

# The check's own test: one budget of the lane's functional constraints
# at SS moved by 5 ps must fail the comparison on the ports it covers
HANDOFF_TEST_DIR := build/handoff_test
HANDOFF_TEST_SDC := build/tre_lane/views/tre_lane_func_ss.sdc

test-handoff-check: $(HANDOFF_TEST_SDC) $(STAGES)/handoff_check.tcl $(STAGES)/handoff_compare.py
	@mkdir -p $(HANDOFF_TEST_DIR)
	@awk '!done && /^set_input_delay .* -max / { $$2 = sprintf("%.3f", $$2 + 5); done = 1 } { print }' \
	  $(HANDOFF_TEST_SDC) > $(HANDOFF_TEST_DIR)/tre_lane_func_ss.sdc
	@diff $(HANDOFF_TEST_SDC) $(HANDOFF_TEST_DIR)/tre_lane_func_ss.sdc | grep '^>' | cut -c3-100 | sed 's/^/  changed: /'
	@echo "handoff: timing the lane with the changed budget"
	@DESIGN=tre_lane VIEW_DIR=build/tre_lane/views VIEW_CORNER=ss HANDOFF_SPEF=$(HANDOFF_SPEF_tre_lane) \
	  HANDOFF_LIBERTY_DIR=$(HANDOFF_LIBERTY_DIR) \
	  SDC_FILES=$(HANDOFF_TEST_DIR)/tre_lane_func_ss.sdc PATHS_FILE=$(HANDOFF_TEST_DIR)/paths.tsv \
	  $(HANDOFF_STA) -no_splash -exit $(STAGES)/handoff_check.tcl > $(HANDOFF_TEST_DIR)/paths.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_TEST_DIR)/paths.log; exit 1; }
	@if python3 $(STAGES)/handoff_compare.py --limit-ps $(HANDOFF_LIMIT_PS) "tre_lane func SS, budget moved by 5 ps" \
	    $(HANDOFF_SIGNOFF_DIR)/tre_lane$(HANDOFF_REFERENCE_SUFFIX)/timing/func/SS/sta.tsv $(HANDOFF_TEST_DIR)/paths.tsv \
	    $(HANDOFF_TEST_DIR)/ports.tsv > $(HANDOFF_TEST_DIR)/compare.log; then \
	  cat $(HANDOFF_TEST_DIR)/compare.log; echo "test-handoff-check: FAIL, the moved budget passed"; exit 1; fi
	@sed 's/^/  /' $(HANDOFF_TEST_DIR)/compare.log | head -n 8
	@grep -q 'FAIL max' $(HANDOFF_TEST_DIR)/compare.log || \
	  { echo "test-handoff-check: FAIL, the comparison failed without naming a setup slack"; exit 1; }
	@echo "test-handoff-check: PASS, the moved budget fails the comparison"
