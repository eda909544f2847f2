#!/bin/bash
# Time-base reset skew test

set -u

out=${1:-build/checks/timebase}
root=$(cd "$(dirname "$0")/../.." && pwd)
start=$(date +%s)

finish() {
  echo "timebase-check: $1 in $(( $(date +%s) - start )) s"
  [ "$1" = PASS ] && exit 0
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# List the module under test and its synchronizers, then the test
for file in rtl/tre_sync2.sv rtl/tre_reset_sync.sv rtl/tre_timebase.sv tests/timebase/tre_timebase_tb.sv; do
  [ -f "$root/$file" ] || { echo "timebase-check: source $file is missing"; finish FAIL; }
  echo "$root/$file"
done > "$out/files.f"
echo "timebase-check: $(wc -l < "$out/files.f") sources"

# Run the test in the simulator
echo "timebase-check: simulating, log in $out/sim.log"
timeout "${TIMEBASE_TIMEOUT_S:-300}" ${MAKE:-make} --no-print-directory -s -C "$root" -f tools/sim.mk sim-run \
  SIM_FILES="$out/files.f" SIM_TOP=tre_timebase_tb SIM_LOG="$out/sim.log"
status=$?
grep '^timebase:' "$out/sim.log"

if [ $status -eq 124 ]; then
  echo "timebase-check: the simulation timed out"
  finish FAIL
fi
if [ $status -ne 0 ] || ! grep -q '^timebase: PASS' "$out/sim.log"; then
  echo "timebase-check: the simulation failed (status $status), see $out/sim.log"
  grep -v '^timebase:' "$out/sim.log" | tail -n 5
  finish FAIL
fi
finish PASS
