# Equivalence proofs of surviving mutants

# Each patch in tests/cases/mutants/ mutates one instance of the lane. The
# survivors of the sign-off's mutants check must be proved equivalent to the
# unmutated lane, and a mutant that the testbench kills must be found to differ.
MUTANT_LEVEL := tre_lane
MUTANT_SURVIVORS := walker_move_load_not_done walker_tail_keep_part_held
MUTANT_KILLED := walker_move_load_done
MUTANT_RESET_CYCLES ?= 4

# Hold the test controls low, because test mode opens every clock gate of the
# walkers mid-walk, which no functional run does
MUTANT_HELD := test_mode scan_en

# Proofs under an assumption on the environment take a patch that both
# designs apply. The context memory's bit 110 is written only as 0 or as a
# copy of a read, and the reset clears every word, but the proof takes the
# memory as a box whose reads are free.
MUTANT_ASSUME_walker_tail_keep_part_held := tests/cases/mutants/assume_context_keep_low.patch

mutant_env = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(EQ_THREADS) \
  EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) EQ_CLOCKS="$(EQ_CLOCKS_$(MUTANT_LEVEL))" \
  MUTANT_RESET_CYCLES=$(MUTANT_RESET_CYCLES) MUTANT_HELD="$(MUTANT_HELD)" \
  MUTANT_ASSUME=$(1)
MUTANT_TOOLS := tools/eqcheck/mutant.sh tools/eqcheck/mutant.yaml tools/synth.tcl tools/mutant_proofs.mk

.PHONY: mutant-proofs test-mutant-proofs

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_SURVIVORS))

# Prove one mutant equivalent, with its assumption if it has one
define mutant_proof_rule
.PHONY: mutant-proof-$(1)
mutant-proof-$(1): tests/cases/mutants/$(1).patch $(MUTANT_TOOLS) $(MUTANT_ASSUME_$(1))
	@$$(call mutant_env,$(MUTANT_ASSUME_$(1))) sh tools/eqcheck/mutant.sh $(MUTANT_LEVEL) $$< equivalent
endef

$(foreach name,$(MUTANT_SURVIVORS),$(eval $(call mutant_proof_rule,$(name))))

# The proof's own test: a mutant that the testbench kills must differ
test-mutant-proofs: $(addprefix tests/cases/mutants/,$(addsuffix .patch,$(MUTANT_KILLED))) $(MUTANT_TOOLS)
	@for name in $(MUTANT_KILLED); do \
	  $(call mutant_env,) sh tools/eqcheck/mutant.sh $(MUTANT_LEVEL) tests/cases/mutants/$$name.patch different || exit 1; \
	done
