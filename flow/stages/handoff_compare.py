#!/usr/bin/env python3
"""Port slacks of the hand-off views against sign-off's."""

import argparse
import sys


def port_slacks(rows):
    """Worst slack of each port and side: an output's own check, an input's
    worst among the endpoints whose worst path starts there."""
    slacks = {}
    for side, endpoint, startpoint, slack in rows:
        for name in (endpoint, startpoint):
            if name and "/" not in name:
                key = (side, name)
                slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def open_or_fail(path, what):
    try:
        return open(path)
    except OSError as error:
        sys.exit(f"handoff-compare: no {what}: {error}")


def read_signoff(path):
    rows = []
    with open_or_fail(path, "sign-off slacks") as facts:
        for number, line in enumerate(facts, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                sys.exit(f"handoff-compare: {path}:{number}: unexpected slack line: {line.strip()}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"handoff-compare: {path}:{number}: slack is not a number: {fields[4]}")
            rows.append((fields[1], fields[5], fields[6], slack))
    if not rows:
        sys.exit(f"handoff-compare: {path} lists no slack")
    return rows


def read_handoff(path):
    rows = []
    with open_or_fail(path, "hand-off paths") as paths:
        for number, line in enumerate(paths, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in ("max", "min"):
                sys.exit(f"handoff-compare: {path}:{number}: unexpected line: {line.strip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"handoff-compare: {path}:{number}: slack is not a number: {fields[4]}")
            rows.append((fields[0], fields[2], fields[3], slack))
    if not rows:
        sys.exit(f"handoff-compare: {path} lists no path")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("label")
    parser.add_argument("signoff_facts")
    parser.add_argument("handoff_paths")
    parser.add_argument("table")
    parser.add_argument("--limit-ps", type=float, default=1.0)
    args = parser.parse_args()

    reference = port_slacks(read_signoff(args.signoff_facts))
    handoff = port_slacks(read_handoff(args.handoff_paths))

    # Compare every port that either side times
    failures = []
    worst = 0.0
    with open(args.table, "w") as table:
        table.write("side\tport\tsignoff_ps\thandoff_ps\tdifference_ps\n")
        for key in sorted(set(reference) | set(handoff)):
            side, port = key
            if key not in reference or key not in handoff:
                missing = "sign-off" if key not in reference else "hand-off views"
                failures.append(f"{side} {port}: no slack from the {missing}")
                table.write(f"{side}\t{port}\t{reference.get(key, '')}\t{handoff.get(key, '')}\tmissing\n")
                continue
            difference = handoff[key] - reference[key]
            worst = max(worst, abs(difference))
            if abs(difference) > args.limit_ps:
                failures.append(f"{side} {port}: sign-off {reference[key]:.2f} ps, hand-off views {handoff[key]:.2f} ps")
            table.write(f"{side}\t{port}\t{reference[key]:.3f}\t{handoff[key]:.3f}\t{difference:.3f}\n")

    ports = len({port for _, port in set(reference) | set(handoff)})
    print(f"handoff-compare: {args.label}: {ports} ports, {len(set(reference) | set(handoff))} slacks, "
          f"largest difference {worst:.3f} ps, limit {args.limit_ps:g} ps")
    if failures:
        for failure in failures[:20]:
            print(f"  FAIL {failure}")
        if len(failures) > 20:
            print(f"  and {len(failures) - 20} more in {args.table}")
        print(f"handoff-compare: {args.label}: FAIL, {len(failures)} slacks differ or are missing")
        return 1
    print(f"handoff-compare: {args.label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
