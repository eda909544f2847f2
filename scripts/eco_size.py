#!/usr/bin/env python3
# ECO size against the base layout

import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_sections import Unreadable, statements  # noqa: E402

FILL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_\w+$")
TAP = re.compile(r"^TAPCELL\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"^spare_\d+$")
TIE = re.compile(r"^spare_tie_\d+$")


def progress(message):
    print(f"eco-size: {message}", flush=True)


def read_layout(path):
    """Instances with master and place, and the pins of every net."""
    cells = {}
    for words in statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None:
            raise Unreadable(f"{path}: component {name} has no place")
        cells[name] = (master, place)
    nets = {}
    wiring = {}
    clocks = set()
    for words in statements(path, "NETS"):
        name = words[1]
        pins = set()
        index = 2
        while index < len(words) and words[index] == "(":
            pins.add((words[index + 1], words[index + 2]))
            index += 4
        nets[name] = pins
        wiring[name] = " ".join(words[index:])
        if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            clocks.add(name)
    return cells, nets, wiring, clocks


def kind(name, master):
    if FILL.match(master):
        return "fill"
    if TAP.match(master):
        return "tap"
    if SPARE.match(name) or TIE.match(name):
        return "spare"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description="Count the instances that an ECO adds and moves")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--limit", type=float, required=True, help="share of the base's instances, such as 0.02")
    parser.add_argument("--report")
    args = parser.parse_args()
    start = time.time()
    lines = []

    def say(message):
        progress(message)
        lines.append(message)

    try:
        base_cells, base_nets, base_wiring, base_clocks = read_layout(args.base_def)
        eco_cells, eco_nets, eco_wiring, eco_clocks = read_layout(args.eco_def)
    except Unreadable as error:
        progress(f"ERROR {error}")
        progress(f"FAIL in {time.time() - start:.0f} s")
        return 1
    say(f"base {args.base_def}: {len(base_cells)} components; ECO {args.eco_def}: {len(eco_cells)}")

    # Leave fill out, which the fill step lays anew in every row, and tap
    # cells out of the count that sets the limit; a tap cell that the ECO
    # adds or moves still counts
    counted = {name for name, (master, _) in base_cells.items() if kind(name, master) != "fill"}
    fill = len(base_cells) - len(counted)
    taps = sum(1 for name in counted if kind(name, base_cells[name][0]) == "tap")
    instances = len(counted) - taps
    say(f"manager instances: {instances}, without {taps} tap cells and {fill} fill cells")

    added = sorted(name for name, (master, _) in eco_cells.items()
                   if name not in base_cells and kind(name, master) != "fill")
    removed = sorted(name for name in counted if name not in eco_cells)
    moved = sorted(name for name in counted if name in eco_cells and eco_cells[name][1] != base_cells[name][1])
    resized = sorted(name for name in counted if name in eco_cells and eco_cells[name][1] == base_cells[name][1]
                     and eco_cells[name][0] != base_cells[name][0])
    new_fill = sum(1 for name, (master, _) in eco_cells.items() if kind(name, master) == "fill")
    say(f"fill cells: {fill} in the base, {new_fill} in the ECO")

    # A spare is used once its output drives a net; in place it is neither added nor moved
    def used_spares(cells, nets):
        driving = {cell for pins in nets.values() for cell, pin in pins if pin == "Y"}
        return {name for name in cells if SPARE.match(name) and name in driving}
    spares = sorted(name for name in counted if SPARE.match(name))
    used = sorted(used_spares(eco_cells, eco_nets) - used_spares(base_cells, base_nets),
                  key=lambda name: int(name.split("_")[1]))
    used_moved = [name for name in used if name in moved]
    say(f"spares: {len(spares)} in the base, {len(used)} used by the ECO "
        f"({len([name for name in used if name in resized])} of them with another master of the same footprint), "
        f"{len(used_moved)} of the used ones moved")

    # The clock tree: its nets keep their pins, its cells their places
    changed_clocks = sorted(name for name in base_clocks if eco_nets.get(name) != base_nets[name])
    clock_cells = {cell for name in base_clocks for cell, pin in base_nets[name] if cell != "PIN"}
    moved_clock_cells = [name for name in clock_cells if name in moved or name in removed]
    rewired_clocks = sorted(name for name in base_clocks if name in eco_wiring and eco_wiring[name] != base_wiring[name])
    say(f"clock tree: {len(base_clocks)} nets, {len(changed_clocks)} with other pins, {len(rewired_clocks)} with "
        f"other wires; {len(clock_cells)} cells on them, {len(moved_clock_cells)} moved or removed")
    rerouted = sum(1 for name in base_wiring if name in eco_wiring and eco_wiring[name] != base_wiring[name])
    say(f"nets: {len(base_nets)} in the base, {len(eco_nets)} in the ECO, {rerouted} of the base's with other wires")

    limit = args.limit * instances
    share = 100.0 * (len(added) + len(moved)) / instances if instances else 0.0
    say(f"added {len(added)}, moved {len(moved)}, removed {len(removed)}, resized in place {len(resized)}")
    say(f"added and moved: {len(added) + len(moved)} of {instances} instances, {share:.2f}%, "
        f"limit {100 * args.limit:g}% ({limit:.1f})")
    for label, names in (("added", added), ("moved", moved), ("removed", removed)):
        if names:
            say(f"{label}: {' '.join(names[:40])}{' ...' if len(names) > 40 else ''}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    verdict = "PASS"
    if len(added) + len(moved) > limit:
        verdict = "FAIL"
        print(f"pending line: eco_size  {len(added) + len(moved)} instances added or moved, {share:.2f}% "
              f"over {100 * args.limit:g}%")
    if changed_clocks or rewired_clocks or moved_clock_cells:
        verdict = "FAIL"
        print(f"pending line: eco_size  the clock tree changed: {len(changed_clocks)} nets with other pins, "
              f"{len(rewired_clocks)} with other wires, {len(moved_clock_cells)} cells")
    progress(f"{verdict} in {time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
