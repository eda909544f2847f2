# Cycle trace of a fixed workload, for comparison against the frozen RTL

here := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: trace
trace:
	$(here)run.sh $(TRACE_REFERENCE)
