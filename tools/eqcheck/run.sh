#!/bin/sh
# Equivalence of a netlist with the RTL
set -eu
kind=$1
level=$2
clocks=$3
boxes=$4
# Take the module's name from EQ_TOP where the build folder is named otherwise
top=${EQ_TOP:-$level}
synth=build/$level/synth
work=build/$level/eq
if [ "$kind" = placed ]; then
  work=build/$level/eq_placed
fi

echo "eq: $level, $kind netlist against the RTL in $work"
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$synth/stages" "$work/in/stages"

# Take the reference and the netlist
if [ "$kind" = synth ]; then
  cp "$synth/synth.v" "$synth/reference.v" "$synth/reference.v.boxes" "$synth/reference.found" "$work/in/"
else
  netlist=$5
  test -s "$netlist" || { echo "eq: no netlist at '$netlist'" >&2; exit 1; }
  # Drop the scan outputs, which the RTL ties low, from the reference and from a
  # copy of the netlist.
  box_options=$(for box in $boxes; do printf -- "--blackbox %s " "$box"; done)
  lib_options=$(sed -n 's/^\(..*\)$/--lib \1/p' "$synth/liberty.txt")
  include_options=$(sed -n 's/^\(..*\)$/-I \1/p' "$synth/include.txt")
  "${GATESYN:-gatesyn}" ref --top "$top" $box_options $lib_options $include_options --remove-port scan_out \
    -o "$work/in/reference.v" --findings "$work/in/reference.found" $(cat "$synth/sources.txt")
  tclsh tools/eqcheck/drop_port.tcl "$top" scan_out "$netlist" "$work/in/netlist.v"
fi

# Fill in the job
liberty=$(sed "s/.*/'&'/" "$synth/liberty.txt" | paste -sd, -)
clock_list=$(printf "%s\n" $clocks | sed "s/.*/'&'/" | paste -sd, -)

# Turn the pulse rule off where two clocks meet, since it cannot judge crossings
control_rule=on
if [ "$(printf "%s\n" $clocks | wc -l)" -gt 1 ]; then
  control_rule=off
fi

# Let an x of the RTL take any value where the reference reports one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.found"; then
  golden_x=dont_care
  echo "eq: the RTL holds x or undriven values, so golden_x is dont_care"
fi

sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clock_list|" \
    -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|${EQ_THREADS:-4}|" -e "s|@WALL@|${EQ_WALL_S:-3600}|" \
    "tools/eqcheck/$kind.yaml" > "$work/job.yaml"

# Run it in the real folder, since the tool refuses a path through a link
cd "$(realpath "$work")"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out | tail -n 1
if [ "$status" -ne 0 ]; then
  echo "eq: $level $kind netlist failed with exit $status, see $work/eqcheck.log"
  exit 1
fi
touch pass
echo "eq: $level $kind netlist passed"
