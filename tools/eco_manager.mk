# Synthesis and equivalence of the manager's ECO revision

# The patched manager is synthesized as the base one, with the same script,
# constraints and settings. Its build folder takes the revision's name, while
# gatesyn and eqcheck see the module tre_cellmgr.
ECO_SYNTH_DIR := build/tre_cellmgr_eco/synth
SYNTH_NETLIST_tre_cellmgr_eco := $(ECO_SYNTH_DIR)/synth.v
EQ_PASS_tre_cellmgr_eco := build/tre_cellmgr_eco/eq/pass
ECO_SYNTH_FILES := $(shell $(call design_list,tre_cellmgr_eco,files) 2>/dev/null)

.PHONY: synth-tre_cellmgr_eco eq-tre_cellmgr_eco
synth-tre_cellmgr_eco: $(SYNTH_NETLIST_tre_cellmgr_eco)
eq-tre_cellmgr_eco: $(EQ_PASS_tre_cellmgr_eco)

# Stamp the patched sources by content, since every copy renews their dates
ECO_SYNTH_INPUTS := designs/tre_cellmgr_eco.json $(ECO_SYNTH_FILES) $(SYNTH_SDC_tre_cellmgr) \
  tools/synth.tcl tools/tools.mk tools/eco_manager.mk

$(ECO_SYNTH_DIR)/inputs.stamp: $(ECO_SOURCES) $(filter-out build/eco/src/%,$(ECO_SYNTH_INPUTS)) FORCE
	$(call write_stamp,$(ECO_SYNTH_INPUTS))

# Synthesize the patched manager
$(SYNTH_NETLIST_tre_cellmgr_eco): $(ECO_SYNTH_DIR)/inputs.stamp
	@echo "synth: tre_cellmgr ECO revision into $(ECO_SYNTH_DIR)"
	@rm -rf $(ECO_SYNTH_DIR)/stages $@
	@$(call design_list,tre_cellmgr_eco,files) > $(ECO_SYNTH_DIR)/sources.txt
	@$(call design_list,tre_cellmgr_eco,inc) > $(ECO_SYNTH_DIR)/include.txt
	@{ $(GATESYN) tools/synth.tcl tre_cellmgr $(ECO_SYNTH_DIR) $(ECO_SYNTH_DIR)/sources.txt \
	     $(ECO_SYNTH_DIR)/include.txt $(SYNTH_EFFORT) $(SYNTH_THREADS) \
	     $(addprefix -keep ,$(SYNTH_KEEP_tre_cellmgr)) $(addprefix -gate_cell ,$(SYNTH_GATE_CELLS_tre_cellmgr)) \
	     $(if $(SYNTH_GATE_CELLS_tre_cellmgr),-gate_min_bits $(SYNTH_GATE_MIN_BITS)) 2>&1; \
	   echo $$? > $(ECO_SYNTH_DIR)/status; } | tee $(ECO_SYNTH_DIR)/synth.log
	@test "$$(cat $(ECO_SYNTH_DIR)/status)" = 0 && test -s $@ || \
	  { echo "synth: tre_cellmgr ECO revision failed, see $(ECO_SYNTH_DIR)/synth.log"; rm -f $@; exit 1; }

# Prove the netlist equal to the patched RTL
$(EQ_PASS_tre_cellmgr_eco): $(SYNTH_NETLIST_tre_cellmgr_eco) tools/eqcheck/run.sh tools/eqcheck/synth.yaml
	@EQ_TOP=tre_cellmgr GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	   sh tools/eqcheck/run.sh synth tre_cellmgr_eco "$(EQ_CLOCKS_tre_cellmgr)" ""
