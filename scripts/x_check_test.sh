#!/bin/bash
# Reset X check with a control forced unknown

set -u

out=${1:-build/checks/xcheck_test}
script_dir=$(cd "$(dirname "$0")" && pwd)
passed=0
missed=()
rm -rf "$out"
mkdir -p "$out"

# Force one control at a time, at the top and at each kind of partition
for signal in dut.ret_ready dut.u_lane1.in_ready dut.u_cellmgr.init_done; do
  name=${signal#dut.}
  echo "test-x-check: $name forced to x"
  bash "$script_dir/x_check.sh" "$out/$name" "XCHECK_FORCE_X=$signal" > "$out/$name.log" 2>&1
  status=$?
  grep -E "^x-check: ($name unknown|FAIL|PASS)" "$out/$name.log" | sed 's/^/  /'
  if [ $status -ne 0 ] && grep -q "^x-check: $name unknown" "$out/$name.log"; then
    echo "test-x-check: $name: FAIL as expected"
    passed=$((passed + 1))
  else
    echo "test-x-check: $name: not caught (status $status, log in $out/$name.log)"
    missed+=("$name")
  fi
done

echo "test-x-check: $passed cases as expected, ${#missed[@]} missed${missed[*]:+ (${missed[*]})}"
[ ${#missed[@]} -eq 0 ]
