#!/bin/sh
# Equivalence of a mutated level with its unmutated RTL
set -eu
level=$1
patch=$2
expect=$3
assume=${MUTANT_ASSUME:-}
name=$(basename "$patch" .patch)
work=build/mutants/$name
if [ -n "$assume" ]; then
  work=$work.$(basename "$assume" .patch)
fi
root=$(pwd)

case "$expect" in
  equivalent | different) ;;
  *) echo "mutant: expect 'equivalent' or 'different', not '$expect'" >&2; exit 1 ;;
esac
echo "mutant: $name, $level with $patch against the unmutated RTL in $work"
rm -rf "$work"
mkdir -p "$work/base" "$work/src" "$work/synth" "$work/eq/in"

apply_patch() {
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
      -d "$2" -i "$root/$1" >> "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "mutant: $1 does not apply"
    exit 1
  fi
}

# Copy the RTL, with the assumption on both sides where one is given, and
# apply the mutant to a second copy, refusing fuzz
cp -r rtl "$work/base/"
if [ -n "$assume" ]; then
  echo "mutant: both designs assume $assume"
  apply_patch "$assume" "$work/base"
fi
cp -r "$work/base/rtl" "$work/src/"
apply_patch "$patch" "$work/src"

# List the level's sources, unmutated and mutated
python3 -c 'import json, sys; sys.stdout.write("".join(f + "\n" for f in json.load(open(sys.argv[1]))["files"]))' \
  "designs/$level.json" > "$work/level.txt"
sed "s|^rtl/|$work/base/rtl/|" "$work/level.txt" > "$work/sources.txt"
sed "s|^rtl/|$work/src/rtl/|" "$work/level.txt" > "$work/synth/sources.txt"
python3 -c 'import json, sys; sys.stdout.write("".join(f + "\n" for f in json.load(open(sys.argv[1]))["inc"] or []))' \
  "designs/$level.json" > "$work/synth/include.txt"

# Synthesize the mutated level with the flow's script and settings
echo "mutant: synthesizing the mutated $level"
status=0
"${GATESYN:-gatesyn}" tools/synth.tcl "$level" "$work/synth" "$work/synth/sources.txt" "$work/synth/include.txt" \
  "${SYNTH_EFFORT:-high}" "${SYNTH_THREADS:-4}" > "$work/synth/synth.log" 2>&1 || status=$?
grep -h '^synth: ' "$work/synth/synth.log" | tail -n 1
if [ "$status" -ne 0 ] || [ ! -s "$work/synth/synth.v" ]; then
  echo "mutant: synthesis failed with exit $status, see $work/synth/synth.log"
  exit 1
fi
cp "$work/synth/synth.v" "$work/eq/in/synth.v"
cp -r "$work/synth/stages" "$work/eq/in/stages"

# Write the reference from the unmutated RTL
lib_options=$(sed -n 's/^\(..*\)$/--lib \1/p' "$work/synth/liberty.txt")
include_options=$(sed -n 's/^\(..*\)$/-I \1/p' "$work/synth/include.txt")
"${GATESYN:-gatesyn}" ref --top "$level" $lib_options $include_options -o "$work/eq/in/reference.v" \
  --findings "$work/eq/in/reference.found" $(cat "$work/sources.txt") > "$work/eq/reference.log" 2>&1 || {
  tail -n 20 "$work/eq/reference.log"
  echo "mutant: the reference of the unmutated $level was not written"
  exit 1
}

# Fill in the job: both designs start from the level's reset
liberty=$(sed "s/.*/'&'/" "$work/synth/liberty.txt" | paste -sd, -)
reset=$(python3 -c 'import json, sys; r = json.load(open(sys.argv[1]))["reset"]; print("%s: %d" % (r["port"], r["active"] == "high"))' \
  "designs/$level.json")
held=$(printf "%s\n" ${MUTANT_HELD:-} | sed -n 's/^\(..*\)$/\1: 0/p' | paste -sd, - | sed 's/,/, /g')
clock_list=$(printf "%s\n" $EQ_CLOCKS | sed "s/.*/'&'/" | paste -sd, -)
control_rule=on
if [ "$(printf "%s\n" $EQ_CLOCKS | wc -l)" -gt 1 ]; then
  control_rule=off
fi
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/eq/in/reference.found"; then
  golden_x=dont_care
fi
sed -e "s|@TOP@|$level|g" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clock_list|" -e "s|@RESET@|$reset|" \
    -e "s|@RESET_CYCLES@|${MUTANT_RESET_CYCLES:-4}|" -e "s|@HELD@|$held|" -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|${EQ_THREADS:-4}|" -e "s|@WALL@|${EQ_WALL_S:-3600}|" \
    tools/eqcheck/mutant.yaml > "$work/eq/job.yaml"

# Run it in the real folder, since the tool refuses a path through a link
echo "mutant: proving the mutated $level against the unmutated RTL (golden_x $golden_x, reset $reset, held low: ${MUTANT_HELD:-none})"
cd "$(realpath "$work/eq")"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
echo "$status" > status
grep -h "Verdict" eqcheck.out | tail -n 1 | sed 's/^.*Verdict/  Verdict/'

# Exit 0 is a proof, 1 a difference with its trace, anything else no answer
case "$expect:$status" in
  equivalent:0) touch pass; echo "mutant: $name is equivalent to the unmutated $level" ;;
  different:1) touch pass; echo "mutant: $name differs from the unmutated $level, as expected" ;;
  *:0) echo "mutant: $name was expected to differ, but the check proved it equivalent"; exit 1 ;;
  *:1) echo "mutant: $name differs from the unmutated $level, see $work/eq/eqcheck.out"; exit 1 ;;
  *) echo "mutant: no answer for $name (exit $status), see $work/eq/eqcheck.out"; exit 1 ;;
esac
