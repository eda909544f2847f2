#!/bin/bash
# Scan shift check on broken netlists

set -u

if [ $# -lt 3 ]; then
  echo "usage: scripts/scan_shift_test.sh LEVEL NETLIST OUT_DIR [BLOCK ...]"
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
passed=0
missed=()

if [ ! -s "$netlist" ]; then
  echo "test-scan-shift: netlist $netlist is missing or empty"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
cp "$netlist" "$out/clean.v"

# Run one case: name, expected verdict, then patterns that its log must hold
run_case() {
  local name=$1 expected=$2
  shift 2
  local log="$out/$name.log" netlist_copy="$out/clean.v"
  echo "test-scan-shift: $name"
  if [ "$name" != clean ]; then
    netlist_copy="$out/$name.v"
    if ! python3 "$script_dir/scan_shift_break.py" "$out/clean.v" "$name" "$netlist_copy" --module "$level" \
        --cell-models "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
        --own-models "$root/tests/scan/cell_models.v" --macro-models "$root/tests/scan/sram_models.v" \
        ${blocks[@]:+--black-box "${blocks[@]}"} > "$out/$name.break.log" 2>&1; then
      echo "test-scan-shift: $name: could not break the netlist"
      cat "$out/$name.break.log"
      missed+=("$name")
      return
    fi
    grep '^scan-shift-break:' "$out/$name.break.log" | sed 's/^/  /'
  fi

  bash "$script_dir/scan_shift.sh" "$level" "$netlist_copy" "$out/$name" "${blocks[@]}" > "$log" 2>&1
  local status=$? verdict=FAIL
  [ $status -eq 0 ] && verdict=PASS
  local ok=1
  [ $verdict = "$expected" ] || ok=0
  for pattern in "$@"; do
    grep -Eq -- "$pattern" "$log" || { ok=0; echo "  missing from the log: $pattern"; }
  done
  grep -E 'error:|FAIL|failed|\b[1-9][0-9]* (mismatches|unknown)|PASS,' "$log" | head -n 5 | sed 's/^/  /'
  if [ $ok -eq 1 ]; then
    echo "test-scan-shift: $name: $verdict as expected"
    passed=$((passed + 1))
  else
    echo "test-scan-shift: $name: $verdict, expected $expected (log in $log)"
    missed+=("$name")
  fi
}

run_case clean PASS '^scan-shift: PASS'
run_case swap FAIL 'traces back to scan_in' 'the simulation failed'
run_case cut FAIL 'chain broken'
run_case enable FAIL 'the simulation failed' 'mismatches|unknown'
run_case join FAIL 'over the limit of 600'
run_case truncate FAIL 'cannot read|unexpected end|expected'
run_case inverter PASS '^scan-shift: PASS'

# The inverter flips the polarity of its chain
clean_first=$(awk 'NR == 2 {print $4}' "$out/clean/chains.txt" 2>/dev/null)
inverter_first=$(awk 'NR == 2 {print $4}' "$out/inverter/chains.txt" 2>/dev/null)
if [ -n "$clean_first" ] && [ -n "$inverter_first" ] && [ "$clean_first" != "$inverter_first" ]; then
  echo "test-scan-shift: inverter flipped the first chain's polarity from $clean_first to $inverter_first"
else
  echo "test-scan-shift: inverter did not flip the first chain's polarity ($clean_first, $inverter_first)"
  missed+=("inverter-polarity")
fi

echo "test-scan-shift: $passed cases as expected, ${#missed[@]} missed${missed[*]:+ (${missed[*]})}," \
  "in $(( $(date +%s) - start )) s"
[ ${#missed[@]} -eq 0 ]
