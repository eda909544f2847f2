#!/bin/bash
# Scan shift check of one level

set -u

if [ $# -lt 3 ]; then
  echo "usage: scripts/scan_shift.sh LEVEL NETLIST OUT_DIR [BLOCK ...]"
  exit 2
fi
level=$1
netlist=$2
out=$3
shift 3
blocks=("$@")

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
start=$(date +%s)

finish() {
  echo "scan-shift: $level $1 in $(( $(date +%s) - start )) s"
  [ "$1" = PASS ] && exit 0
  exit 1
}

# Check the inputs
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
  echo "scan-shift: the kit's cell models are not found (FLOW_HOME='${FLOW_HOME:-}')"
  finish FAIL
fi
if [ ! -s "$netlist" ]; then
  echo "scan-shift: netlist $netlist is missing or empty"
  finish FAIL
fi

# Snapshot the netlist, which the flow may rewrite while the check runs
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
cp "$netlist" "$out/netlist.v"
echo "scan-shift: $level from $netlist"

# Trace the chains and write the testbench
python3 "$script_dir/scan_shift.py" "$out/netlist.v" --module "$level" --out "$out" \
  --cell-models "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
  --own-models "$root/tests/scan/cell_models.v" \
  --macro-models "$root/tests/scan/sram_models.v" \
  ${blocks[@]:+--black-box "${blocks[@]}"} 2>&1 | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
if [ ! -s "$out/files.f" ]; then
  echo "scan-shift: no testbench was written"
  finish FAIL
fi

# Shift every chain in the simulator, even after a structural error, so
# that the simulation gives its own verdict
echo "scan-shift: simulating, log in $out/sim.log"
timeout "${SCAN_TIMEOUT_S:-1800}" ${MAKE:-make} --no-print-directory -s -C "$root" -f tools/sim.mk sim-run \
  SIM_FILES="$out/files.f" SIM_TOP=scan_shift_tb SIM_LOG="$out/sim.log" SIM_GATES=1
sim_status=$?
grep '^scan-shift:' "$out/sim.log" | grep -v ': cycle '

if [ $sim_status -eq 124 ]; then
  echo "scan-shift: the simulation timed out"
  finish FAIL
fi
if [ $sim_status -ne 0 ] || ! grep -q '^scan-shift: PASS' "$out/sim.log"; then
  echo "scan-shift: the simulation failed (status $sim_status), see $out/sim.log"
  tail -n 5 "$out/sim.log" | grep -v '^scan-shift:'
  finish FAIL
fi
if [ $trace_status -ne 0 ]; then
  echo "scan-shift: the chains shift, but their structure is wrong (see above)"
  finish FAIL
fi
finish PASS
