#!/bin/bash
# Reset X check of the top RTL

set -u

out=${1:-build/checks/xcheck}
shift $(( $# > 0 ? 1 : 0 ))
defines="$*"

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
start=$(date +%s)

finish() {
  echo "x-check: $1 in $(( $(date +%s) - start )) s"
  [ "$1" = PASS ] && exit 0
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# List the RTL of the design, then the models and the testbench
if ! python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/tre.json" "$root" > "$out/files.f"; then
  echo "x-check: cannot read the source list of designs/tre.json"
  finish FAIL
fi
for file in tests/scan/cell_models.v tests/scan/sram_models.v tests/xcheck/tre_xcheck_tb.sv; do
  echo "$root/$file" >> "$out/files.f"
done
while read -r file; do
  [ -f "$file" ] || { echo "x-check: source $file is missing"; finish FAIL; }
done < "$out/files.f"
echo "x-check: $(wc -l < "$out/files.f") sources${defines:+, defines $defines}"

# Run the testbench in four states
echo "x-check: simulating, log in $out/sim.log"
timeout "${XCHECK_TIMEOUT_S:-900}" ${MAKE:-make} --no-print-directory -s -C "$root" -f tools/sim.mk sim-run \
  SIM_FILES="$out/files.f" SIM_TOP=tre_xcheck_tb SIM_LOG="$out/sim.log" SIM_DEFINES="$defines"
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
