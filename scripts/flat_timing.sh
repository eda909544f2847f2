#!/bin/bash
# Flat timing of every mode at the given corners

set -u

if [ $# -lt 3 ]; then
  echo "usage: scripts/flat_timing.sh OUT_DIR 'CORNER ...' 'MODE ...' [MAKE_VARIABLE=VALUE ...]"
  exit 2
fi
out=$1
corners=$2
modes=$3
shift 3

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
start=$(date +%s)
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/table.txt"

# Run one session for each corner and mode
misses=()
unrun=()
failed=0
for corner in $corners; do
  for mode in $modes; do
    dir="$out/$corner/$mode"
    rm -rf "$dir"
    mkdir -p "$dir"
    echo "flat-timing: $corner $mode, log in $dir/session.log"
    session_start=$(date +%s)
    timeout "${FLAT_TIMEOUT_S:-1800}" ${MAKE:-make} --no-print-directory -s -C "$root" flat-timing-session \
      FLAT_CORNER="$corner" FLAT_MODE="$mode" FLAT_REPORT_DIR="$dir" "$@" > "$dir/make.log" 2>&1
    status=$?
    grep -h '^flat-timing:' "$dir/session.log" 2>/dev/null | grep -E 'ERROR|FAIL|PASS|wns|level|no parasitics|reading parasitics' \
      | sed 's/^/  /'
    [ $status -eq 124 ] && echo "  flat-timing: the session timed out"
    if [ ! -s "$dir/summary.txt" ] || ! grep -q '^flat-timing: \(PASS\|FAIL\)' "$dir/session.log" 2>/dev/null; then
      echo "  flat-timing: the session gave no verdict (status $status)"
      tail -n 5 "$dir/make.log" | sed 's/^/  /'
      printf '%-3s %-6s %10s %12s %6s %10s %12s %6s  %s\n' "$corner" "$mode" - - - - - - "not run" >> "$out/table.txt"
      unrun+=("$corner $mode")
      failed=1
      continue
    fi
    read -r _ _ setup_wns _ setup_tns _ setup_count < <(grep '^setup ' "$dir/summary.txt")
    read -r _ _ hold_wns _ hold_tns _ hold_count < <(grep '^hold ' "$dir/summary.txt")
    parasitics=$(awk '/^corner/ {print $6}' "$dir/summary.txt")
    verdict=PASS
    [ $status -ne 0 ] && verdict=FAIL && failed=1
    printf '%-3s %-6s %10s %12s %6s %10s %12s %6s  %s\n' "$corner" "$mode" "$setup_wns" "$setup_tns" "$setup_count" \
      "$hold_wns" "$hold_tns" "$hold_count" "$verdict, parasitics $parasitics, $(( $(date +%s) - session_start )) s" \
      >> "$out/table.txt"
    label="$(echo "$corner" | tr a-z A-Z) $mode"
    if awk -v slack="$setup_wns" 'BEGIN {exit !(slack < 0)}'; then
      endpoint=$(awk '/^Endpoint:/ {print $2; exit}' "$dir/setup.rpt")
      misses+=("setup $setup_wns ps at $label ($setup_count endpoints, worst $endpoint)")
    fi
    if awk -v slack="$hold_wns" 'BEGIN {exit !(slack < 0)}'; then
      endpoint=$(awk '/^Endpoint:/ {print $2; exit}' "$dir/hold.rpt")
      misses+=("hold $hold_wns ps at $label ($hold_count endpoints, worst $endpoint)")
    fi
    if [ $status -ne 0 ] && grep -q 'nets without parasitics' "$dir/session.log"; then
      misses+=("unannotated nets at $label")
    fi
  done
done

# Summarize
echo "flat-timing: corner mode  setup_wns    setup_tns  fails   hold_wns     hold_tns  fails"
sed 's/^/flat-timing: /' "$out/table.txt"
worst=$(awk '$3 != "-" {if (setup == "" || $3 < setup) setup = $3; if (hold == "" || $6 < hold) hold = $6}
  END {printf "worst setup %s ps, hold %s ps", setup, hold}' "$out/table.txt")
if [ $failed -ne 0 ]; then
  [ ${#unrun[@]} -gt 0 ] && echo "flat-timing: not timed: ${unrun[*]}"
  if [ ${#misses[@]} -gt 0 ]; then
    line="flat_timing  $(printf '%s, ' "${misses[@]}")"
    echo "flat-timing: pending line: ${line%, }"
  fi
  echo "flat-timing: FAIL ($worst) in $(( $(date +%s) - start )) s"
  exit 1
fi
echo "flat-timing: PASS ($worst) in $(( $(date +%s) - start )) s"
