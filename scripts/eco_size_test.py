#!/usr/bin/env python3
# ECO size check on broken copies of the ECO's DEF

import argparse
import os
import re
import subprocess
import sys
import time

PLACED = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$", re.M)
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def note(message):
    print(f"test-eco-size: {message}", flush=True)


def move_cells(text, count, wanted):
    """Shift count cells one site east, those that wanted() accepts by name."""
    moved = 0

    def shift(match):
        nonlocal moved
        if moved >= count or SKIPPED.match(match.group(3)) or not wanted(match.group(2)):
            return match.group(0)
        moved += 1
        return f"{match.group(1)}{int(match.group(4)) + 54} {match.group(5)}{match.group(6)}"

    return PLACED.sub(shift, text), moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("out")
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()
    start = time.time()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_size.py")
    os.makedirs(args.out, exist_ok=True)
    with open(args.eco_def) as handle:
        text = handle.read()
    passed = 0
    missed = []

    def run_case(name, broken, expected, pattern):
        nonlocal passed
        path = os.path.join(args.out, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(broken)
        result = subprocess.run([sys.executable, script, args.base_def, path, "--limit", str(args.limit)],
                                capture_output=True, text=True)
        with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        for line in result.stdout.splitlines():
            if re.search(r"added and moved|clock tree|ERROR|pending line", line):
                print(f"  {line}")
        if verdict == expected and re.search(pattern, result.stdout, re.M):
            note(f"{name}: {verdict} as expected")
            passed += 1
            os.remove(path)
        else:
            note(f"{name}: {verdict}, expected {expected} with /{pattern}/")
            missed.append(name)

    # Find the room under the limit from the clean copy
    note("clean: the ECO's DEF as written")
    run_case("clean", text, "PASS", r"^eco-size: PASS")
    with open(os.path.join(args.out, "clean.log")) as handle:
        figures = re.search(r"added and moved: (\d+) of (\d+) instances", handle.read())
    if not figures:
        note("the clean run gave no count, so no case can be sized")
        return 1
    room = int(args.limit * int(figures.group(2))) - int(figures.group(1))
    clock_cells = set(re.findall(r"^\s*- (clkbuf\S*) ", text, re.M))

    # Move cells by a script up to the limit and one past it
    def plain(name):
        return name not in clock_cells and not name.startswith(("spare_", "eco_"))
    broken, moved = move_cells(text, room, plain)
    note(f"at limit: {moved} cells moved one site east")
    run_case("at_limit", broken, "PASS", r"^eco-size: PASS")
    broken, moved = move_cells(text, room + 1, plain)
    note(f"over limit: {moved} cells moved one site east")
    run_case("over_limit", broken, "FAIL", r"pending line: eco_size  \d+ instances added or moved")

    # Move one buffer of the clock tree
    broken, moved = move_cells(text, 1, lambda name: name in clock_cells)
    note(f"clock: {moved} clock tree buffer moved")
    run_case("clock", broken, "FAIL", r"the clock tree changed: 0 nets with other pins, 0 with other wires, 1 cells")

    # Shift the first wire point of one clock net
    nets = text.index("\nNETS ")
    clock_net = re.compile(r"^(\s*- clknet\S* .*?\+ ROUTED \S+ \( )(\d+)", re.M | re.S)
    match = clock_net.search(text, nets)
    broken = text[:match.start(2)] + str(int(match.group(2)) + 4) + text[match.end(2):] if match else text
    note(f"clock wire: {'one point of a clock net moved' if match else 'no routed clock net found'}")
    run_case("clock_wire", broken, "FAIL", r"the clock tree changed: 0 nets with other pins, 1 with other wires, 0 cells")

    # Cut the COMPONENTS section short
    at = text.index("END COMPONENTS")
    note("truncated: COMPONENTS cut in half")
    run_case("truncated", text[:text.rindex("\n", 0, at // 2)], "FAIL", r"ERROR .*no complete COMPONENTS")

    note(f"{passed} cases as expected, {len(missed)} missed{' (' + ' '.join(missed) + ')' if missed else ''}, "
         f"in {time.time() - start:.0f} s")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
