#!/bin/bash
# Scan shift of the top through broken partition netlists

set -u

if [ $# -ne 4 ]; then
  echo "usage: scripts/scan_shift_top_test.sh OUT_DIR TOP_NETLIST LANE_NETLIST CELLMGR_NETLIST"
  exit 2
fi
out=$1
top_netlist=$2
lane_netlist=$3
cellmgr_netlist=$4

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
start=$(date +%s)
passed=0
missed=()
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Run the top with one lane netlist: name, lane netlist, expected verdict,
# then patterns that its log must hold
run_case() {
  local name=$1 lane=$2 expected=$3
  shift 3
  local log="$out/$name.log"
  echo "test-scan-shift-top: $name"
  bash "$script_dir/scan_shift.sh" tre "$top_netlist" "$out/$name" tre_lane="$lane" tre_cellmgr="$cellmgr_netlist" \
    > "$log" 2>&1
  local status=$? verdict=FAIL ok=1
  [ $status -eq 0 ] && verdict=PASS
  [ $verdict = "$expected" ] || ok=0
  for pattern in "$@"; do
    grep -Eq -- "$pattern" "$log" || { ok=0; echo "  missing from the log: $pattern"; }
  done
  grep -E 'error:|scan-shift: (PASS|FAIL)|joined' "$log" | head -n 4 | sed 's/^/  /'
  if [ $ok -eq 1 ]; then
    echo "test-scan-shift-top: $name: $verdict as expected"
    passed=$((passed + 1))
  else
    echo "test-scan-shift-top: $name: $verdict, expected $expected (log in $log)"
    missed+=("$name")
  fi
}

run_case clean "$lane_netlist" PASS '^scan-shift: PASS, 65 chains'

# Break a chain inside the lane, which every lane copy then carries
for kind in cut enable; do
  if ! python3 "$script_dir/scan_shift_break.py" "$lane_netlist" "$kind" "$out/lane_$kind.v" --module tre_lane \
      --cell-models "$FLOW_HOME/platforms/asap7/verilog/stdcell" --own-models "$root/tests/scan/cell_models.v" \
      --macro-models "$root/tests/scan/sram_models.v" > "$out/lane_$kind.break.log" 2>&1; then
    echo "test-scan-shift-top: lane_$kind: could not break the lane netlist"
    cat "$out/lane_$kind.break.log"
    missed+=("lane_$kind")
    continue
  fi
  sed 's/^/  /' "$out/lane_$kind.break.log"
done
[ -s "$out/lane_cut.v" ] && run_case lane_cut "$out/lane_cut.v" FAIL 'u_lane0/.*chain broken|chain broken.*u_lane0/'
[ -s "$out/lane_enable.v" ] && run_case lane_enable "$out/lane_enable.v" FAIL 'the simulation failed' \
  'scan-shift: FAIL, 4 of 65 chains'

echo "test-scan-shift-top: $passed cases as expected, ${#missed[@]} missed${missed[*]:+ (${missed[*]})}," \
  "in $(( $(date +%s) - start )) s"
[ ${#missed[@]} -eq 0 ]
