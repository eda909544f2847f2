# Protocol models

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16 -pthread
THREADS := 4
TIME_LIMIT := 300

.PHONY: all slot pipeline findings rumur

all: slot pipeline

# Install the checker from the distribution when it is missing
SUDO := $(if $(filter 0,$(shell id -u)),,sudo)

rumur:
	@command -v $(RUMUR) > /dev/null || { \
	  echo "model: rumur not found, installing the rumur package"; \
	  $(SUDO) apt-get update && $(SUDO) apt-get install -y rumur; }
	@command -v $(RUMUR) > /dev/null || { echo "model: FAIL, $(RUMUR) is not installed"; exit 1; }
	@echo "model: $$($(RUMUR) --version)"

# Generate, compile and run one verifier: $(1) source, $(2) name in the build folder.
# A missing source, a verifier that finds an error and one that runs past the
# time limit all fail.
define check
	@test -f $(1) || { echo "model $(2): FAIL, $(1) is missing"; exit 1; }
	@mkdir -p $(BUILD)
	@echo "model $(2): generating verifier"
	@$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$(2).c $(1)
	@$(CC) $(CFLAGS) -o $(BUILD)/$(2) $(BUILD)/$(2).c
	@echo "model $(2): checking, log in $(BUILD)/$(2).log"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(2) 2>&1 | tee $(BUILD)/$(2).log \
	  | awk '/states explored/ && ++n % 40 == 0 { print "model $(2):" $$0; fflush() }'; \
	status=$${PIPESTATUS[0]}; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^[[:space:]]+[0-9]+ states, ' $(BUILD)/$(2).log | sed 's/^[[:space:]]*/model $(2): /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model $(2): FAIL, ran past $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(2).log; then \
	  grep -A2 'error trace for' $(BUILD)/$(2).log | tail -1; \
	  grep -m1 'violated' $(BUILD)/$(2).log; \
	  echo "model $(2): FAIL after $$seconds s"; exit 1; \
	else \
	  echo "model $(2): PASS in $$seconds s"; \
	fi
endef

# Replay a counterexample: $(1) name, $(2) edit that puts back the contract's
# current wording, $(3) the property that must then fail.
define replay
	@mkdir -p $(BUILD)
	@sed '$(2)' slot_messages.m > $(BUILD)/slot_$(1).m
	@! cmp -s slot_messages.m $(BUILD)/slot_$(1).m || { echo "finding $(1): FAIL, edit changed nothing"; exit 1; }
	@echo "finding $(1): replaying"
	@$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/slot_$(1).c $(BUILD)/slot_$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/slot_$(1) $(BUILD)/slot_$(1).c
	@timeout $(TIME_LIMIT) $(BUILD)/slot_$(1) > $(BUILD)/slot_$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '$(3)' $(BUILD)/slot_$(1).log; then \
	  echo "finding $(1): reproduced, $(3)"; \
	else \
	  echo "finding $(1): FAIL, expected '$(3)', verifier exit $$status"; exit 1; \
	fi
endef

slot: rumur
	$(call check,slot_messages.m,slot_messages)

pipeline: rumur
	$(call check,lane_pipeline.m,lane_pipeline)

# The limit replay no longer shows a fault. It shows that one segment can take
# a slot above ENTRY_LIMIT, which the rules now allow.
findings: rumur
	$(call replay,parts,s/^  KEEP_HIGHEST_HELD: 1;/  KEEP_HIGHEST_HELD: 0;/,no part outlives its cell)
	$(call replay,limit,s/^  LIMIT_OVERSHOOT: MAX_PARTS - 1;/  LIMIT_OVERSHOOT: 0;/,slot within one segment of its entry limit)
	$(call replay,hold,s/^  HOLD_BEFORE_RELEASE: 1;/  HOLD_BEFORE_RELEASE: 0;/,held entries after expected)
	$(call replay,window,s/^  HALF_IS_BEFORE: 1;/  HALF_IS_BEFORE: 0;/; s/^  AHEAD: 6;/  AHEAD: 9;/,held entries after expected)
