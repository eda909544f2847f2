#!/bin/bash
# Reset X check of the top, from its RTL or from the netlists of every level

set -u

out=${1:-build/checks/xcheck}
shift $(( $# > 0 ? 1 : 0 ))
netlists=()
if [ "${1:-}" = --netlists ]; then
  if [ $# -lt 4 ]; then
    echo "usage: scripts/x_check.sh OUT_DIR [--netlists TOP LANE CELLMGR] [DEFINE ...]"
    exit 2
  fi
  netlists=("$2" "$3" "$4")
  shift 4
fi
defines="$*"

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
start=$(date +%s)

finish() {
  if [ "$1" != PASS ]; then
    reason=$(grep -h '^x-check: .* unknown on\|^x-check: the partitions' "$out/sim.log" 2>/dev/null | head -n 1 \
      | sed 's/^x-check: //')
    [ -n "$reason" ] && echo "pending line: x_check  ${netlists[*]:+netlists, }$reason"
  fi
  echo "x-check: $1 in $(( $(date +%s) - start )) s"
  [ "$1" = PASS ] && exit 0
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# List the netlists with the kit's cell models, or the RTL with the
# project's models, then the testbench
if [ ${#netlists[@]} -gt 0 ]; then
  for file in "${netlists[@]}"; do
    [ -s "$file" ] || { echo "x-check: netlist $file is missing or empty"; finish FAIL; }
    echo "x-check: netlist $file"
  done
  if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
    echo "x-check: the kit's cell models are not found (FLOW_HOME='${FLOW_HOME:-}')"
    finish FAIL
  fi

  # Snapshot the netlists, which the flow may rewrite while the check runs
  copies=()
  for file in "${netlists[@]}"; do
    copy="$out/netlist${#copies[@]}_$(basename "$file")"
    cp "$file" "$copy"
    copies+=("$copy")
  done
  if ! python3 "$script_dir/gate_files.py" "${copies[@]}" --out "$out" \
      --cell-models "$FLOW_HOME/platforms/asap7/verilog/stdcell" --own-models "$root/tests/scan/cell_models.v" \
      --macro-models "$root/tests/scan/sram_models.v" > "$out/files.f" 2> "$out/gate_files.log"; then
    sed 's/^/  /' "$out/gate_files.log"
    echo "x-check: cannot list the cell models of the netlists"
    finish FAIL
  fi
  grep -v reading "$out/gate_files.log" | sed 's/^gate-files/x-check/'
  gates=1
else
  if ! python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
      "$root/designs/tre.json" "$root" > "$out/files.f"; then
    echo "x-check: cannot read the source list of designs/tre.json"
    finish FAIL
  fi
  for file in tests/scan/cell_models.v tests/scan/sram_models.v; do
    echo "$root/$file" >> "$out/files.f"
  done
  gates=0
fi
echo "$root/tests/xcheck/tre_xcheck_tb.sv" >> "$out/files.f"
while read -r file; do
  [ -f "$file" ] || { echo "x-check: source $file is missing"; finish FAIL; }
done < "$out/files.f"
echo "x-check: $(wc -l < "$out/files.f") sources${defines:+, defines $defines}"

# Run the testbench in four states
echo "x-check: simulating, log in $out/sim.log"
timeout "${XCHECK_TIMEOUT_S:-900}" ${MAKE:-make} --no-print-directory -s -C "$root" -f tools/sim.mk sim-run \
  SIM_FILES="$out/files.f" SIM_TOP=tre_xcheck_tb SIM_LOG="$out/sim.log" SIM_DEFINES="$defines" SIM_GATES=$gates
status=$?
grep '^x-check:' "$out/sim.log" | head -n 40

if [ $status -eq 124 ]; then
  echo "x-check: the simulation timed out"
  finish FAIL
fi
if [ $status -ne 0 ] || ! grep -q '^x-check: PASS' "$out/sim.log"; then
  echo "x-check: the simulation failed (status $status), see $out/sim.log"
  grep -v '^x-check:' "$out/sim.log" | tail -n 5
  finish FAIL
fi
finish PASS
