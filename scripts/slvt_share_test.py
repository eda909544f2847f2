#!/usr/bin/env python3
# SLVT share check on broken copies of a DEF

import argparse
import os
import re
import subprocess
import sys
import time

LOGIC = re.compile(r"^(\s*- \S+ )((?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(R|L)(\s)", re.M)


def note(message):
    print(f"test-slvt-share: {message}", flush=True)


def swap_to_slvt(text, share, limit_cells=None):
    """Swap RVT and LVT cells to SLVT until the SLVT share reaches share percent."""
    flavours = re.findall(r"^\s*- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_(R|L|SL)\s", text, re.M)
    cells = len(flavours)
    wanted = int(share / 100.0 * cells) - flavours.count("SL")
    if limit_cells is not None:
        wanted = limit_cells
    count = 0

    def swap(match):
        nonlocal count
        if count >= wanted:
            return match.group(0)
        count += 1
        return f"{match.group(1)}{match.group(2)}SL{match.group(4)}"

    return LOGIC.sub(swap, text), count, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()
    start = time.time()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "slvt_share.py")
    os.makedirs(args.out, exist_ok=True)
    with open(args.def_file) as handle:
        text = handle.read()
    passed = 0
    missed = []

    def run_case(name, broken, expected, pattern):
        nonlocal passed
        path = os.path.join(args.out, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(broken)
        result = subprocess.run([sys.executable, script, f"{args.level}={path}"], capture_output=True, text=True)
        with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        for line in result.stdout.splitlines():
            if re.search(rf"{args.level} |ERROR|pending line", line):
                print(f"  {line}")
        if verdict == expected and re.search(pattern, result.stdout, re.M):
            note(f"{name}: {verdict} as expected")
            passed += 1
            os.remove(path)
        else:
            note(f"{name}: {verdict}, expected {expected} with /{pattern}/")
            missed.append(name)

    # Copy unchanged
    note("clean copy")
    run_case("clean", text, "PASS", r"^slvt-share: PASS")

    # Swap cells to SLVT up to just under and just over the limit
    broken, count, cells = swap_to_slvt(text, 31.9)
    note(f"under: {count} of {cells} cells swapped to SLVT")
    run_case("under", broken, "PASS", r"31\.9 .* PASS")
    broken, count, cells = swap_to_slvt(text, 32.2)
    note(f"over: {count} of {cells} cells swapped to SLVT")
    run_case("over", broken, "FAIL", r"pending line: slvt_share  \S+ 32\.[12]% SLVT")

    # Give one cell a flavour that the check does not know
    broken, count = LOGIC.subn(lambda m: f"{m.group(1)}{m.group(2)}SRAM{m.group(4)}", text, count=1)
    note("unknown: one cell of the SRAM flavour")
    run_case("unknown", broken, "FAIL", r"ERROR .*no known threshold flavour")

    # Cut the COMPONENTS section short
    at = text.index("END COMPONENTS")
    broken = text[:text.rindex("\n", 0, at // 2)]
    note("truncated: COMPONENTS cut in half")
    run_case("truncated", broken, "FAIL", r"ERROR .*(no complete COMPONENTS|declares)")

    note(f"{passed} cases as expected, {len(missed)} missed{' (' + ' '.join(missed) + ')' if missed else ''}, "
         f"in {time.time() - start:.0f} s")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
