#!/usr/bin/env python3
# Broken copies of a stitched netlist

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

KINDS = ("swap", "cut", "enable", "join", "inverter", "truncate")


def statement(text, cell, name):
    """Span of one instance statement in the netlist text."""
    match = re.search(r"(?<=\s)" + re.escape(cell) + r"\s+" + re.escape(scan_shift.verilog_name(name)) + r"\s*\(",
                      text)
    if not match:
        raise SystemExit(f"scan-shift-break: instance {name} not found")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_text(text, cell, name, pin):
    start, end = statement(text, cell, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"scan-shift-break: {name} has no pin {pin}")
    return match.group(1)


def set_pin(text, cell, name, pin, value):
    start, end = statement(text, cell, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({value})", text[start:end])
    if count != 1:
        raise SystemExit(f"scan-shift-break: {name} has {count} {pin} pins")
    return text[:start] + body + text[end:]


def add_lines(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + "".join(f" {line}\n" for line in lines) + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with one scan fault.")
    parser.add_argument("netlist")
    parser.add_argument("kind", choices=KINDS)
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--own-models", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--black-box", nargs="*", default=[])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if args.kind == "truncate":
        cut = text.index(";", len(text) * 3 // 5)
        with open(args.output, "w") as handle:
            handle.write(text[:cut])
        print(f"scan-shift-break: truncated after {cut} of {len(text)} characters")
        return 0

    module, directions, _, _ = scan_shift.load(args.netlist, args.module, args.cell_models, args.own_models,
                                               args.macro_models, args.black_box)
    design = scan_shift.Design(module, directions)
    chains, _, errors, _, _ = scan_shift.analyse(design, "scan_in", "scan_out", 10 ** 6)
    if errors or len(chains) < 2:
        raise SystemExit(f"scan-shift-break: the netlist must be clean and have two chains: {errors}")
    cell = {name: module.instances[name][0] for chain in chains for name in chain["flops"]}
    first, second = chains[0], chains[1]
    victim = first["flops"][len(first["flops"]) // 2]

    # swap the scan inputs of two flops on different chains
    if args.kind == "swap":
        other = second["flops"][len(second["flops"]) // 2]
        mine = pin_text(text, cell[victim], victim, "SI")
        theirs = pin_text(text, cell[other], other, "SI")
        text = set_pin(text, cell[victim], victim, "SI", theirs)
        text = set_pin(text, cell[other], other, "SI", mine)
        note = f"swapped SI of {victim} (chain {first['index']}) and {other} (chain {second['index']})"

    # leave one scan input on a net with no driver
    elif args.kind == "cut":
        text = set_pin(text, cell[victim], victim, "SI", "scan_check_cut")
        text = add_lines(text, ["wire scan_check_cut;"])
        note = f"cut SI of {victim} (chain {first['index']})"

    # tie one scan enable low, which only the simulation can see
    elif args.kind == "enable":
        text = set_pin(text, cell[victim], victim, "SE", "1'b0")
        note = f"tied SE of {victim} (chain {first['index']}) low"

    # join every chain into the next, past the length limit
    elif args.kind == "join":
        for previous, chain in zip(chains, chains[1:]):
            last = previous["flops"][-1]
            head = chain["flops"][0]
            text = set_pin(text, cell[head], head, "SI", pin_text(text, cell[last], last, "QN"))
        note = f"joined {len(chains)} chains, {sum(c['length'] for c in chains)} flops"

    # put an inverter into one chain, which must still pass with its polarity flipped
    elif args.kind == "inverter":
        source = pin_text(text, cell[victim], victim, "SI")
        text = set_pin(text, cell[victim], victim, "SI", "scan_check_inverted")
        text = add_lines(text, ["wire scan_check_inverted;",
                                f"INVx1_ASAP7_75t_R scan_check_inverter (.A({source}), .Y(scan_check_inverted));"])
        note = f"inverter before SI of {victim} (chain {first['index']}, was {'inverted' if first['inverted'] else 'not inverted'})"

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan-shift-break: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
