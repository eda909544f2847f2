#!/usr/bin/env python3
# Broken copies of the top netlist for the flat timing test

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_break import set_pin  # noqa: E402

FLOP = re.compile(r"^\s*(SDFH\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the top netlist with one timing fault.")
    parser.add_argument("netlist")
    parser.add_argument("kind", choices=("wrong_clock", "hold_path"))
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_lane1")
    parser.add_argument("--port", default="desc_in_valid")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # clock one partition copy from the time-base clock
    if args.kind == "wrong_clock":
        match = re.search(r"^\s*(tre_\w+)\s+" + re.escape(args.instance) + r"\s*\(", text, re.M)
        if not match:
            raise SystemExit(f"flat-timing-break: no instance {args.instance}")
        text = set_pin(text, match.group(1), args.instance, "clk", "tb_clk")
        note = f"{args.instance} clocked by tb_clk"

    # feed a core register straight from an input port
    else:
        victim = None
        for match in FLOP.finditer(text):
            cell, name = match.groups()
            end = text.index(");", match.end())
            clock = re.search(r"\.CLK\(([^()]*)\)", text[match.start():end])
            if "timebase" in name or "sync" in name or not clock or "tb_clk" in clock.group(1):
                continue
            body, count = re.subn(r"\.D\([^()]*\)", f".D({args.port})", text[match.start():end])
            if count != 1:
                raise SystemExit(f"flat-timing-break: {name} has {count} D pins")
            text = text[:match.start()] + body + text[end:]
            victim = name[1:] if name.startswith("\\") else name
            break
        if victim is None:
            raise SystemExit("flat-timing-break: no core register found")
        note = f"D of {victim} driven by port {args.port}"
        print(f"flat-timing-break: endpoint {victim}")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"flat-timing-break: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
