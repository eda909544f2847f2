#!/usr/bin/env python3
# SLVT share of the standard cells at each level

import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_sections import Unreadable, statements  # noqa: E402

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^(fakeram\w*|tre_lane|tre_cellmgr)$")
FLAVOURS = ("R", "L", "SL")


def progress(message):
    print(f"slvt-share: {message}", flush=True)


def count_def(path):
    """Masters of the COMPONENTS section, counted by kind and flavour."""
    counts = {"R": 0, "L": 0, "SL": 0, "physical": 0, "macro": 0}
    for words in statements(path, "COMPONENTS"):
        if len(words) < 3:
            raise Unreadable(f"{path}: cannot read component '{' '.join(words)}'")
        master = words[2]
        if MACRO.match(master):
            counts["macro"] += 1
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        else:
            match = CELL.match(master)
            if not match:
                raise Unreadable(f"{path}: master {master} has no known threshold flavour")
            counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour at each level.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--copies", nargs="*", default=[], metavar="LEVEL=N",
                        help="instances of a level in the engine, for the engine's own line")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()
    start = time.time()

    rows = []
    failures = []
    engine = {flavour: 0 for flavour in FLAVOURS}
    copies = dict(entry.split("=") for entry in args.copies)
    for entry in args.levels:
        level, _, path = entry.partition("=")
        if not path:
            progress(f"FAIL, '{entry}' is not LEVEL=DEF")
            return 2
        progress(f"{level}: reading {path}")
        try:
            counts = count_def(path)
        except Unreadable as error:
            progress(f"ERROR {error}")
            failures.append(f"{level} unreadable")
            continue
        cells = sum(counts[flavour] for flavour in FLAVOURS)
        if cells == 0:
            progress(f"ERROR {path} holds no standard cell")
            failures.append(f"{level} empty")
            continue
        share = 100.0 * counts["SL"] / cells
        for flavour in FLAVOURS:
            engine[flavour] += counts[flavour] * int(copies.get(level, 1))
        verdict = "PASS" if share <= args.limit else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{level} {share:.1f}%")
        rows.append((level, cells, counts["R"], counts["L"], counts["SL"], share, counts["physical"], counts["macro"],
                     verdict))

    lines = [f"{'level':<12} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7} "
             f"{'physical':>9} {'macros':>6}  verdict"]
    for level, cells, rvt, lvt, slvt, share, physical, macros, verdict in rows:
        lines.append(f"{level:<12} {cells:>7} {rvt:>7} {lvt:>7} {slvt:>7} {share:>7.1f} {physical:>9} {macros:>6}  "
                     f"{verdict}")
    if copies and len(rows) == len(args.levels):
        total = sum(engine.values())
        lines.append(f"{'engine':<12} {total:>7} {engine['R']:>7} {engine['L']:>7} {engine['SL']:>7} "
                     f"{100.0 * engine['SL'] / total:>7.1f} {'':>9} {'':>6}  all copies")
    for line in lines:
        progress(line)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    progress(f"physical cells (taps, fill and decaps) are left out, limit {args.limit:g}% at each level")

    elapsed = time.time() - start
    if failures:
        misses = [failure for failure in failures if failure.endswith("%")]
        if misses:
            progress(f"pending line: slvt_share  {', '.join(misses)} SLVT, limit {args.limit:g}%")
        progress(f"FAIL ({', '.join(failures)}) in {elapsed:.0f} s")
        return 1
    shares = ", ".join(f"{row[0]} {row[5]:.1f}%" for row in rows)
    progress(f"PASS ({shares}) in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
