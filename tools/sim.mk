# Simulator command line

SIMULATOR ?= poppy
SIM_THREADS ?= 4

# Compile and run one testbench in four states. Set SIM_FILES (a file of
# source paths, one a line), SIM_TOP and SIM_LOG, and optionally SIM_DEFINES
# (NAME or NAME=VALUE words) and SIM_GATES=1 for a netlist, whose cell models
# run without their timing paths and checks.
.PHONY: sim-run
sim-run:
	@test -n "$(SIM_FILES)" && test -n "$(SIM_TOP)" && test -n "$(SIM_LOG)" || \
	  { echo "sim-run: SIM_FILES, SIM_TOP and SIM_LOG must be set"; exit 2; }
	@$(SIMULATOR) sim --threads $(SIM_THREADS) $(if $(filter 1,$(SIM_GATES)),-nospecify) \
	  $(addprefix -D,$(SIM_DEFINES)) -f $(SIM_FILES) --top $(SIM_TOP) > $(SIM_LOG) 2>&1
