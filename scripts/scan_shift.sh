#!/bin/bash
# Scan shift check of one level

set -u

if [ $# -lt 3 ]; then
  echo "usage: scripts/scan_shift.sh LEVEL NETLIST OUT_DIR [BLOCK | BLOCK=NETLIST ...]"
  exit 2
fi
level=$1
netlist=$2
out=$3
shift 3
blocks=()
block_netlists=()
for block in "$@"; do
  case $block in
    *=*) block_netlists+=("${block#*=}") ;;
    *) blocks+=("$block") ;;
  esac
done

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
start=$(date +%s)
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

finish() {
  if [ "$1" != PASS ]; then
    reason=$(grep -hE '^scan-shift: (error:|FAIL)|netlist .* missing' "$out/trace.log" "$out/sim.log" 2>/dev/null \
      | head -n 1 | sed 's/^scan-shift: //')
    [ -n "$reason" ] && echo "pending line: scan_shift  $level $reason"
  fi
  echo "scan-shift: $level $1 in $(( $(date +%s) - start )) s"
  [ "$1" = PASS ] && exit 0
  exit 1
}

# Check the inputs
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
  echo "scan-shift: the kit's cell models are not found (FLOW_HOME='${FLOW_HOME:-}')"
  finish FAIL
fi
for file in "$netlist" "${block_netlists[@]}"; do
  if [ ! -s "$file" ]; then
    echo "scan-shift: netlist $file is missing or empty"
    finish FAIL
  fi
done

# Snapshot the netlist, which the flow may rewrite while the check runs
cp "$netlist" "$out/netlist.v"
echo "scan-shift: $level from $netlist"
copies=()
for file in "${block_netlists[@]}"; do
  copy="$out/block${#copies[@]}_$(basename "$file")"
  cp "$file" "$copy"
  copies+=("$copy")
  echo "scan-shift: with the partition netlist $file"
done

# Trace the chains and write the testbench
python3 "$script_dir/scan_shift.py" "$out/netlist.v" --module "$level" --out "$out" \
  --cell-models "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
  --own-models "$root/tests/scan/cell_models.v" \
  --macro-models "$root/tests/scan/sram_models.v" \
  ${blocks[@]:+--black-box "${blocks[@]}"} ${copies[@]:+--block-netlist "${copies[@]}"} 2>&1 | tee "$out/trace.log"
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

# Record the chains shifted on each clock
awk 'NR > 1 && $NF != "pass" {
    count[$5]++
    if (!($5 in low) || $3 < low[$5]) low[$5] = $3
    if ($3 > high[$5]) high[$5] = $3
    flops[$5] += $3
  }
  END {for (clock in count) printf "scan-shift: %s: %d chain%s of %d to %d flops, %d flops\n", clock, count[clock], count[clock] == 1 ? "" : "s", low[clock], high[clock], flops[clock]}' \
  "$out/chains.txt" | sort
echo "scan-shift: chains and their first and last flops in $out/chains.txt"
finish PASS
