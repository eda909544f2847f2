#!/usr/bin/env python3
# Source list for simulating netlists with the kit's cell models

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="List the cell models, flavour aliases and netlists to simulate.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True, help="folder for flavours.v")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--own-models", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlists:
            print(f"gate-files: reading {path}", file=sys.stderr, flush=True)
            modules.update(scan_shift.read_netlist(path))
        cells = {cell for module in modules.values() for cell, _ in module.instances.values()} - set(modules)
        library = scan_shift.Library(args.cell_models, args.own_models, args.macro_models, [])
        directions, aliases = library.resolve(cells)
    except scan_shift.NetlistError as error:
        print(f"gate-files: ERROR {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    flavours = os.path.join(os.path.abspath(args.out), "flavours.v")
    scan_shift.write_aliases(flavours, aliases, directions)
    used_macros = [os.path.abspath(path) for path in args.macro_models if set(scan_shift.model_ports(path)) & cells]
    files = library.kit_files + [os.path.abspath(args.own_models)] + used_macros + [flavours]
    files += [os.path.abspath(path) for path in args.netlists]
    for path in files:
        print(path)
    print(f"gate-files: {', '.join(sorted(modules))} use {len(cells)} cells, {len(aliases)} simulated as their "
          f"RVT twin", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
