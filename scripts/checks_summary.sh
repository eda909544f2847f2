#!/bin/bash
# Run a set of check targets and tabulate their verdicts

set -u

if [ $# -lt 2 ]; then
  echo "usage: scripts/checks_summary.sh OUT_DIR NAME=TARGET ... [-- MAKE_VARIABLE=VALUE ...]"
  exit 2
fi
out=$1
shift
entries=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  entries+=("$1")
  shift
done
[ "${1:-}" = -- ] && shift
variables=("$@")

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
start=$(date +%s)
mkdir -p "$out"
out=$(cd "$out" && pwd)
rows=()
pending=()
failed=0

# Run every target, even after a failure
for entry in "${entries[@]}"; do
  name=${entry%%=*}
  target=${entry#*=}
  log="$out/$name.log"
  echo "checks: $name (make $target), log in $log"
  target_start=$(date +%s)
  ${MAKE:-make} --no-print-directory -C "$root" $target "${variables[@]}" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - target_start ))
  if [[ $name == test_* ]]; then
    # A failure test's own misses are expected, so take only its tally
    result=$(grep -E '^test[a-z-]*: .*(cases|passed)' "$log" | tail -n 1)
  else
    result=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
    [ -z "$result" ] && result=$(grep -E ': (PASS|FAIL)[,(]' "$log" | tail -n 1)
    while read -r line; do
      [ -n "$line" ] && pending+=("$line")
    done < <(grep -ho 'pending line: .*' "$log" | sed 's/^pending line: //')
  fi
  [ -z "$result" ] && result=$(grep -vE '^make|^ *$' "$log" | tail -n 1)
  result=$(echo "$result" | tr -s ' ' | cut -c1-110)
  verdict=PASS
  [ $status -ne 0 ] && verdict=FAIL && failed=1
  rows+=("$(printf '%-24s %-5s %5s s  %s' "$name" "$verdict" "$seconds" "${result:-no verdict line}")")
  echo "checks: $name $verdict in $seconds s"
done

# Print the table and the pending lines of the misses
echo
printf '%-24s %-5s %7s  %s\n' check exit time "verdict line"
printf '%s\n' "${rows[@]}" | tee "$out/summary.txt"
if [ ${#pending[@]} -gt 0 ]; then
  echo
  echo "Lines for the pending list:"
  printf '  %s\n' "${pending[@]}" | tee "$out/pending.txt"
fi
echo
if [ $failed -ne 0 ]; then
  echo "checks: FAIL in $(( $(date +%s) - start )) s"
  exit 1
fi
echo "checks: PASS in $(( $(date +%s) - start )) s"
