#!/bin/bash
# Reset X check with a control forced unknown, and with a lane reset cut
# in the netlists

set -u

out=${1:-build/checks/xcheck_test}
shift $(( $# > 0 ? 1 : 0 ))
netlists=()
if [ "${1:-}" = --netlists ]; then
  netlists=("$2" "$3" "$4")
fi
script_dir=$(cd "$(dirname "$0")" && pwd)
passed=0
missed=()
rm -rf "$out"
mkdir -p "$out"

# Run one case: name, expected pattern, then the check's own arguments
run_case() {
  local name=$1 pattern=$2
  shift 2
  bash "$script_dir/x_check.sh" "$out/$name" "$@" > "$out/$name.log" 2>&1
  local status=$?
  grep -E "^x-check: ($pattern|FAIL|PASS)" "$out/$name.log" | head -n 6 | sed 's/^/  /'
  if [ $status -ne 0 ] && grep -Eq "^x-check: $pattern" "$out/$name.log"; then
    echo "test-x-check: $name: FAIL as expected"
    passed=$((passed + 1))
  else
    echo "test-x-check: $name: not caught (status $status, log in $out/$name.log)"
    missed+=("$name")
  fi
}

# Force one control at a time, at the top and at each kind of partition
for signal in dut.ret_ready dut.u_lane1.in_ready dut.u_cellmgr.init_done; do
  name=${signal#dut.}
  echo "test-x-check: $name forced to x${netlists[*]:+ in the netlists}"
  run_case "$name" "$name unknown" ${netlists[@]:+--netlists "${netlists[@]}"} "XCHECK_FORCE_X=$signal"
done

# Leave the top's reset register of one lane without an input
if [ ${#netlists[@]} -gt 0 ]; then
  echo "test-x-check: lane 1 reset register cut in the top netlist"
  if python3 - "${netlists[0]}" "$out/cut_reset.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
match = re.search(r"^\s*SDFH\w+\s+\\lane_rst_n\[1\]\S*\s*\(", text, re.M)
if not match:
    sys.exit("no register lane_rst_n[1] in " + sys.argv[1])
end = text.index(");", match.end())
body, count = re.subn(r"\.D\([^()]*\)", ".D(xcheck_cut)", text[match.start():end])
if count != 1:
    sys.exit("lane_rst_n[1] has no single D pin")
text = text[:match.start()] + body + text[end:]
last = text.rindex("endmodule")
open(sys.argv[2], "w").write(text[:last] + " wire xcheck_cut;\n" + text[last:])
EOF
  then
    run_case cut_reset "u_lane1\.\w+ unknown" --netlists "$out/cut_reset.v" "${netlists[1]}" "${netlists[2]}"
  else
    echo "test-x-check: cut_reset: could not break the netlist"
    missed+=("cut_reset")
  fi
fi

echo "test-x-check: $passed cases as expected, ${#missed[@]} missed${missed[*]:+ (${missed[*]})}"
[ ${#missed[@]} -eq 0 ]
