#!/bin/bash
# Flat timing check on broken inputs

set -u

if [ $# -lt 4 ]; then
  echo "usage: scripts/flat_timing_test.sh OUT_DIR TOP_NETLIST LANE_NETLIST CELLMGR_NETLIST [MAKE_VARIABLE=VALUE ...]"
  exit 2
fi
out=$1
top_netlist=$2
lane_netlist=$3
cellmgr_netlist=$4
shift 4

script_dir=$(cd "$(dirname "$0")" && pwd)
start=$(date +%s)
passed=0
missed=()

for netlist in "$top_netlist" "$lane_netlist" "$cellmgr_netlist"; do
  [ -s "$netlist" ] || { echo "test-flat-timing: netlist $netlist is missing or empty"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Run one case at the slow corner in func mode: name, top netlist, the
# outcome expected (pass, fail or any), then patterns that its log must hold
run_case() {
  local name=$1 netlist=$2 expected=$3
  shift 3
  local log="$out/$name.log"
  echo "test-flat-timing: $name"
  bash "$script_dir/flat_timing.sh" "$out/$name" ss func FLAT_TOP_NETLIST="$netlist" \
    FLAT_LANE_NETLIST="$lane_netlist" FLAT_CELLMGR_NETLIST="$cellmgr_netlist" "${extra[@]}" > "$log" 2>&1
  local status=$?
  local ok=1
  case $expected in
    fail) [ $status -ne 0 ] || ok=0 ;;
    pass) [ $status -eq 0 ] || ok=0 ;;
  esac
  for pattern in "$@"; do
    grep -Eq -- "$pattern" "$log" "$out/$name"/ss/func/*.rpt 2>/dev/null || { ok=0; echo "  missing: $pattern"; }
  done
  grep -E 'ERROR|FAIL|PASS|pending line' "$log" | head -n 4 | sed 's/^/  /'
  if [ $ok -eq 1 ]; then
    echo "test-flat-timing: $name: exit $status as expected"
    passed=$((passed + 1))
  else
    echo "test-flat-timing: $name: exit $status, expected to $expected (log in $log)"
    missed+=("$name")
  fi
}

# Take the given timing settings for every case
extra=("$@")

# Record the clean result, which the cases are compared with
run_case clean "$top_netlist" any '^flat-timing: (PASS|FAIL) .*in [0-9]+ s'
clean_setup=$(awk '/^setup / {print $3}' "$out/clean/ss/func/summary.txt" 2>/dev/null)
echo "test-flat-timing: clean setup slack ${clean_setup:-none} ps"

# Clock one lane from the time-base clock
python3 "$script_dir/flat_timing_break.py" "$top_netlist" wrong_clock "$out/wrong_clock.v" | sed 's/^/  /'
run_case wrong_clock "$out/wrong_clock.v" fail 'pending line: flat_timing +setup -[0-9.]+ ps at SS func'

# Feed a core register straight from an input port
python3 "$script_dir/flat_timing_break.py" "$top_netlist" hold_path "$out/hold_path.v" > "$out/hold_path.break.log"
sed 's/^/  /' "$out/hold_path.break.log"
endpoint=$(awk '/endpoint/ {print $3}' "$out/hold_path.break.log")
run_case hold_path "$out/hold_path.v" fail 'hold -[0-9.]+ ps at SS func'

# The fed register must miss hold at its D pin, and not in the clean run
violator() {
  awk -v pin="$endpoint/D" '$2 == pin {print $1; exit}' "$out/$1/ss/func/violators_hold.txt" 2>/dev/null
}
broken_hold=$(violator hold_path)
clean_hold=$(violator clean)
if [ -n "$endpoint" ] && [ -n "$broken_hold" ] && [ -z "$clean_hold" ]; then
  echo "test-flat-timing: hold_path misses hold at $endpoint by $broken_hold ps, the clean run does not"
else
  echo "test-flat-timing: hold_path: $endpoint misses hold by '${broken_hold}' ps, in the clean run by '${clean_hold}'"
  missed+=("hold_path-endpoint")
fi

# Ask for parasitics that are not there
extra=("$@" FLAT_TOP_SPEF="$out/missing/tre.spef")
run_case missing_spef "$top_netlist" fail 'parasitics .*missing/tre.spef are missing' 'not timed: ss func'
extra=("$@")

# Leave the reset ports without an arrival, so that the bound on their
# wires times nothing and the synchronizers' first stages are unconstrained
sed '/set_input_delay 0 -clock .* \[get_ports .*rst_n\]/d' "$script_dir/../constraints/tre.sdc" > "$out/tre_no_reset_arrival.sdc"
if cmp -s "$script_dir/../constraints/tre.sdc" "$out/tre_no_reset_arrival.sdc"; then
  echo "test-flat-timing: the reset ports' arrivals were not found in the constraints"
  missed+=("unconstrained-setup")
fi
extra=("$@" FLAT_SDC_FILES="$script_dir/../constraints/drive.sdc $out/tre_no_reset_arrival.sdc")
run_case unconstrained "$top_netlist" fail 'FAIL SS func: 2 unconstrained endpoints' \
  'u_core_reset_sync.u_sync.stage1' 'u_timebase.u_tb_reset_sync.u_sync.stage1'
extra=("$@")

# The wrong clock must make setup worse than in the clean run
wrong_setup=$(awk '/^setup / {print $3}' "$out/wrong_clock/ss/func/summary.txt" 2>/dev/null)
if [ -n "$clean_setup" ] && [ -n "$wrong_setup" ] && awk -v a="$wrong_setup" -v b="$clean_setup" 'BEGIN {exit !(a < b)}'; then
  echo "test-flat-timing: wrong_clock setup slack $wrong_setup ps, below the clean $clean_setup ps"
else
  echo "test-flat-timing: wrong_clock setup slack ${wrong_setup:-none} ps, not below the clean ${clean_setup:-none} ps"
  missed+=("wrong_clock-slack")
fi

echo "test-flat-timing: $passed cases as expected, ${#missed[@]} missed${missed[*]:+ (${missed[*]})}," \
  "in $(( $(date +%s) - start )) s"
[ ${#missed[@]} -eq 0 ]
