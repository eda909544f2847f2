# Synthesis, equivalence and tool versions

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_EFFORT ?= high
SYNTH_THREADS ?= 8
EQ_THREADS ?= 4
EQ_WALL_S ?= 3600

SYNTH_LEVELS := tre_lane tre_cellmgr tre
SYNTH_BLACK_BOXES_tre := tre_lane tre_cellmgr
SYNTH_KEEP_tre_cellmgr := tre_cellmgr_retarb

# Clock gates inferred from register enables, in the lane only. ICGx3 has
# the clock pin of ICGx1 and drives twice the registers, so fewer gates
# load the tree. A gate's clock pin loads its leaf as much as four or five
# flops do, so fewer than 4 bits keep their multiplexer. The manager takes
# none, because its tree came out with twice as many BUFx12f buffers and
# cost more than its gates saved.
SYNTH_GATE_CELLS_tre_lane := ICGx3_ASAP7_75t_L
SYNTH_GATE_MIN_BITS := 4

EQ_CLOCKS_tre := clk tb_clk
EQ_CLOCKS_tre_lane := clk
EQ_CLOCKS_tre_cellmgr := clk

# Versions that the flow was run with
TOOL_VERSIONS := gatesyn:0.19.0 laypnr:0.25.0 poppy:2026-12-14 eqcheck:0.14.0

# Read a key of a design description as one word a line
design_list = python3 -c 'import json, sys; sys.stdout.write("".join(item + "\n" for item in json.load(open(sys.argv[1]))[sys.argv[2]] or []))' designs/$(1).json $(2)

.PHONY: synth eq tool-versions

synth: $(addprefix synth-,$(SYNTH_LEVELS))
eq: $(addprefix eq-,$(SYNTH_LEVELS))

tool-versions:
	@for pair in $(TOOL_VERSIONS); do \
	  tool=$${pair%%:*}; want=$${pair#*:}; \
	  got=$$($$tool --version 2>&1 | head -n 1); \
	  case " $$got " in \
	    *" $$want "*) echo "tools: $$tool $$want" ;; \
	    *) echo "tools: $$tool gives '$$got', expected $$want"; exit 1 ;; \
	  esac; \
	done

define level_rules
SYNTH_NETLIST_$(1) := build/$(1)/synth/synth.v
SYNTH_SDC_$(1) := constraints/drive.sdc constraints/$(1).sdc
EQ_PASS_$(1) := build/$(1)/eq/pass
PLACED_NETLIST_$(1) ?= build/$(1)/place/5_place.v

.PHONY: synth-$(1) eq-$(1) eq-placed-$(1)
synth-$(1): $$(SYNTH_NETLIST_$(1))
eq-$(1): $$(EQ_PASS_$(1))

# Synthesize the level
$$(SYNTH_NETLIST_$(1)): designs/$(1).json $$(shell $$(call design_list,$(1),files) 2>/dev/null) $$(SYNTH_SDC_$(1)) \
    tools/synth.tcl tools/tools.mk
	@echo "synth: $(1) into build/$(1)/synth"
	@rm -rf build/$(1)/synth/stages $$@
	@mkdir -p build/$(1)/synth
	@$$(call design_list,$(1),files) > build/$(1)/synth/sources.txt
	@$$(call design_list,$(1),inc) > build/$(1)/synth/include.txt
	@{ $(GATESYN) tools/synth.tcl $(1) build/$(1)/synth build/$(1)/synth/sources.txt \
	     build/$(1)/synth/include.txt $(SYNTH_EFFORT) $(SYNTH_THREADS) \
	     $(addprefix -blackbox ,$(SYNTH_BLACK_BOXES_$(1))) $(addprefix -keep ,$(SYNTH_KEEP_$(1))) \
	     $(addprefix -gate_cell ,$(SYNTH_GATE_CELLS_$(1))) \
	     $(if $(SYNTH_GATE_CELLS_$(1)),-gate_min_bits $(SYNTH_GATE_MIN_BITS)) 2>&1; \
	   echo $$$$? > build/$(1)/synth/status; } | tee build/$(1)/synth/synth.log
	@test "$$$$(cat build/$(1)/synth/status)" = 0 && test -s $$@ || { echo "synth: $(1) failed, see build/$(1)/synth/synth.log"; rm -f $$@; exit 1; }

# Prove the synthesized netlist equal to the RTL
$$(EQ_PASS_$(1)): $$(SYNTH_NETLIST_$(1)) tools/eqcheck/run.sh tools/eqcheck/synth.yaml
	@GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	   sh tools/eqcheck/run.sh synth $(1) "$(EQ_CLOCKS_$(1))" "$(SYNTH_BLACK_BOXES_$(1))"

# Prove the placed netlist, scan stitched, equal to the RTL in functional mode
eq-placed-$(1): $$(PLACED_NETLIST_$(1)) $$(SYNTH_NETLIST_$(1)) tools/eqcheck/run.sh tools/eqcheck/placed.yaml tools/eqcheck/drop_port.tcl
	@GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	   sh tools/eqcheck/run.sh placed $(1) "$(EQ_CLOCKS_$(1))" "$(SYNTH_BLACK_BOXES_$(1))" "$$(PLACED_NETLIST_$(1))"
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call level_rules,$(level))))

include tools/mutant_proofs.mk
