# Synthesis of the ECO's arbiter and equivalence of the ECO netlist

ECO_SYNTH_THREADS ?= 4

# Synthesize the arbiter alone, before and after the patch, on the spare kinds
define eco_synth_rule
$(ECO_BUILD)/eco/$(1)/retarb.v: $(2) tools/eco_synth.tcl tools/eco_arbiter.mk flow/tre_cellmgr/eco.tcl flow/tre_cellmgr/eco_retarb.sdc
	@echo "synth: return arbiter, $(1), into $$(@D)"
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@{ $(GATESYN) tools/eco_synth.tcl $(2) flow/tre_cellmgr/eco.tcl flow/tre_cellmgr/eco_retarb.sdc $$(@D) \
	     $(ECO_SYNTH_THREADS) 2>&1; echo $$$$? > $$(@D)/status; } > $$(@D)/synth.log
	@grep -h '^eco-synth: [0-9]' $$(@D)/synth.log | sed 's/^/  /'
	@test "$$$$(cat $$(@D)/status)" = 0 && test -s $$@ || { echo "synth: failed, see $$(@D)/synth.log"; rm -f $$@; exit 1; }
endef

$(eval $(call eco_synth_rule,base,$(ECO_BASE_ARBITER)))
$(eval $(call eco_synth_rule,new,$(ECO_NEW_ARBITER)))

# Prove the ECO's routed netlist equal to the patched RTL in functional
# mode, as a placed netlist, against the patched manager's synthesis
.PHONY: eq-final-tre_cellmgr_eco
eq-final-tre_cellmgr_eco: $(ECO_BUILD)/final/final.v $(SYNTH_NETLIST_tre_cellmgr_eco) tools/eqcheck/run.sh \
    tools/eqcheck/placed.yaml tools/eqcheck/drop_port.tcl
	@EQ_TOP=$(ECO_DESIGN) GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	   sh tools/eqcheck/run.sh placed tre_cellmgr_eco "$(EQ_CLOCKS_$(ECO_DESIGN))" "" $(ECO_BUILD)/final/final.v
