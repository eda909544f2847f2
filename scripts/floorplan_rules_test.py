#!/usr/bin/env python3
# Utilization and channel rules on broken copies of a layout

import argparse
import os
import re
import subprocess
import sys
import time


def note(message):
    print(f"test-floorplan-rules: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--partition", nargs=4, metavar=("LEVEL", "SETTINGS", "FLOORPLAN_DEF", "LAYOUT_DEF"),
                        help="a partition for the utilization rule")
    parser.add_argument("--top", nargs=4, metavar=("LEVEL", "SETTINGS", "FLOORPLAN_DEF", "LAYOUT_DEF"),
                        help="the top for the channel rule")
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--move", type=float, default=2.0, help="um by which a lane is moved west")
    args = parser.parse_args()
    if not args.partition and not args.top:
        parser.error("give --partition, --top or both")
    start = time.time()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.tcl")
    os.makedirs(args.out, exist_ok=True)
    passed = 0
    missed = []

    def run_case(name, rule, level, settings, floorplan, layout, expected, pattern, lefs=()):
        nonlocal passed
        result = subprocess.run(["tclsh", script, "-rules", rule, level, settings, floorplan, layout, *lefs],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
            handle.write(output)
        verdict = {0: "PASS", 1: "FAIL"}.get(result.returncode, f"exit {result.returncode}")
        for line in output.splitlines():
            if re.match(r"^(PASS|FAIL|ERROR|check: channels)", line):
                print(f"  {line}")
        if verdict == expected and re.search(pattern, output, re.M):
            note(f"{name}: {verdict} as expected")
            passed += 1
        else:
            note(f"{name}: {verdict}, expected {expected} with /{pattern}/")
            missed.append(name)

    def read(path):
        with open(path) as handle:
            return handle.read()

    def write(name, text):
        path = os.path.join(args.out, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    if args.partition:
        level, settings, floorplan, layout = args.partition
        note(f"{level}: utilization as built")
        run_case("utilization", "utilization", level, settings, floorplan, layout, "PASS", r"^PASS utilization")

        # Halve the core at the floorplan, which doubles the utilization
        text = read(floorplan)
        rows = re.findall(r"^ROW .*\n", text, re.M)
        halved = text
        for row in rows[len(rows) // 2:]:
            halved = halved.replace(row, "", 1)
        note(f"{level}: {len(rows) - len(rows) // 2} of {len(rows)} row statements taken from the floorplan")
        path = write("halved_floorplan.def", halved)
        run_case("halved_floorplan", "utilization", level, settings, path, path, "FAIL",
                 r"^FAIL utilization .*target 5\d%")

        # Give the layout a core that is not the floorplan's
        text = read(layout)
        rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", text, re.M)
        top_row = max(int(y) for y in rows)
        trimmed, count = re.subn(rf"^ROW \S+ \S+ -?\d+ {top_row} .*\n", "", text, flags=re.M)
        note(f"{level}: the top row ({count} row statements) taken from the layout")
        path = write("other_core.def", trimmed)
        run_case("other_core", "utilization", level, settings, floorplan, path, "FAIL", r"is not the floorplan's")

    if args.top:
        # Move the westmost lane west, which widens its channel
        level, settings, floorplan, layout = args.top
        note(f"{level}: channels as built")
        run_case("channels", "channels", level, settings, floorplan, layout, "PASS", r"^PASS channels", args.lefs)
        text = read(layout)
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        match = re.search(r"^(\s*- u_lane0 tre_lane .*?\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \))", text, re.M)
        if not match:
            note("no placed u_lane0 in the top's layout")
            missed.append("moved_lane")
        else:
            x = int(match.group(2)) - round(args.move * units)
            moved = text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}" + text[match.end():]
            note(f"{level}: u_lane0 moved {args.move:g} um west")
            path = write("moved_lane.def", moved)
            run_case("moved_lane", "channels", level, settings, floorplan, path, "FAIL",
                     r"^FAIL channels .*1[3-9]\.\d\d um", args.lefs)

        # Cut the layout short
        path = write("truncated.def", text[:len(text) // 2])
        note(f"{level}: layout cut in half")
        run_case("truncated", "channels", level, settings, floorplan, path, "exit 2", r"cannot run", args.lefs)

    note(f"{passed} cases as expected, {len(missed)} missed{' (' + ' '.join(missed) + ')' if missed else ''}, "
         f"in {time.time() - start:.0f} s")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
