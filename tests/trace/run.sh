#!/usr/bin/env bash
# Cycle trace of a fixed workload
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/trace
reference=${1:-}
mkdir -p "$out"
rm -f "$out/trace.txt"

# take the RTL list from the top's design description
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/tre.json'))['files']))")

echo "trace: building the simulator"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-assign 0 --x-initial 0 --top-module tre_trace_tb -Mdir "$out/obj" -o trace \
  -Itb tb/tre_lane_macros.sv tests/trace/models.sv $rtl tb/tre_tb_pkg.sv tests/trace/trace_tb.sv > "$out/build.log" 2>&1 || {
  grep -m 20 "%Error" "$out/build.log" || tail -20 "$out/build.log"
  echo "trace: FAIL, the simulator did not build (see $out/build.log)"
  exit 1
}

echo "trace: running the workload"
if ! "$out/obj/trace" +trace_file="$out/trace.txt" | tee "$out/run.log"; then
  echo "trace: FAIL, the simulation stopped with an error"
  exit 1
fi
if ! grep -q "^TRACE DONE" "$out/run.log"; then
  echo "trace: FAIL, the simulation did not finish"
  exit 1
fi
if [ ! -s "$out/trace.txt" ]; then
  echo "trace: FAIL, the trace is empty"
  exit 1
fi
for kind in desc_in rel_out grant ret bank; do
  if ! grep -q " $kind " "$out/trace.txt"; then
    echo "trace: FAIL, no $kind lines in the trace"
    exit 1
  fi
done

# compare with the trace of the frozen RTL when one is given
if [ -n "$reference" ]; then
  echo "trace: comparing with $reference"
  if ! cmp -s "$reference" "$out/trace.txt"; then
    diff "$reference" "$out/trace.txt" | head -6 || true
    echo "trace: FAIL, the trace differs from $reference"
    exit 1
  fi
fi

echo "trace: PASS, $(wc -l < "$out/trace.txt") lines in $out/trace.txt"
