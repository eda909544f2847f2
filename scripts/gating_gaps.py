#!/usr/bin/env python3
# Clock-gating gaps of a routed level

import argparse
import collections
import gzip
import json
import os
import re
import sys

import numpy

sys.dont_write_bytecode = True

KIT_LIBS = [
    f"asap7sc7p5t_{family}_{vt}_TT_nldm_{date}"
    for vt in ("RVT", "LVT", "SLVT")
    for family, date in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                         ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
]
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")
MACRO = re.compile(r"^fakeram")

# Cones wider than this many inputs are cut nearer the data pin
EXACT_INPUTS = 18
CONE_DEPTH = 8


class Unreadable(Exception):
    pass


def progress(message):
    print(f"gating-gaps: {message}", flush=True)


# Liberty pins, functions and capacitance

def braced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise Unreadable("unbalanced braces in a Liberty file")


def flat_attributes(body):
    while True:
        reduced = re.sub(r"\{[^{}]*\}", "", body)
        if reduced == body:
            return body
        body = reduced


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = braced(text, match.end() - 1)
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            attributes = flat_attributes(braced(body, pin.end() - 1))
            direction = re.search(r"\bdirection\s*:\s*(\w+)", attributes)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
            capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", attributes)
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else None,
                "function": function.group(1) if function else None,
                "capacitance": float(capacitance.group(1)) if capacitance else 0.0,
            }
        for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            attributes = flat_attributes(braced(body, bus.end() - 1))
            direction = re.search(r"\bdirection\s*:\s*(\w+)", attributes)
            pins[bus.group(1)] = {"direction": direction.group(1) if direction else None,
                                  "function": None, "capacitance": 0.0, "bus": True}
        cells[match.group(1)] = pins
    if not cells:
        raise Unreadable(f"{path}: no cells")
    return cells


def compile_function(function, inputs):
    """Python code over truth tables for a Liberty function."""
    text = function.strip()
    if text in ("0", "1"):
        return compile(f"{text} and mask", function, "eval")
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v['{pin}']", expression)
    if re.search(r"[A-Za-z_]", re.sub(r"v\['\w+'\]", "", expression)):
        raise Unreadable(f"function {function!r} names a pin that is no input")
    return compile(f"({expression}) & mask", function, "eval")


# Flat netlist of kit cells and macros

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for kind, body in re.findall(r"\b(input|output|inout)\s+([^;]*);", text):
        vector = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body, re.S)
        for name in (vector.group(3) if vector else body).split(","):
            name = name.strip()
            if vector:
                high, low = sorted((int(vector.group(1)), int(vector.group(2))), reverse=True)
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    statement = re.compile(r"(?:^|;)\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(\..*?)\)\s*(?=;)", re.S)
    for cell, name, connections in statement.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.strip():
                pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text):
        aliases[left.strip().lstrip("\\")] = right.strip().lstrip("\\")
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return ports, instances, aliases


# Power table and workload activity of the sign-off's power check

def read_power(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    with handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{path}: columns {head}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unreadable(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith('set "::so::activity('):
                raise Unreadable(f"{path}:{number}: unparsed activity line")
    if not activity:
        raise Unreadable(f"{path}: no activity")
    return activity


# Module path of each unit from the RTL

def read_hierarchy(rtl_dir):
    children = collections.defaultdict(dict)
    for name in sorted(os.listdir(rtl_dir)):
        if not name.endswith(".sv"):
            continue
        text = re.sub(r"//[^\n]*", "", open(os.path.join(rtl_dir, name)).read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+(\w+)", text)
        if not module:
            continue
        instantiation = r"[\n;]\s*(tre_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\("
        for child, instance in re.findall(instantiation, text):
            children[module.group(1)][instance] = child
    return children


def unit_of(path, top, children):
    """Unit (instance path with generate indexes folded) and module of a register."""
    module = top
    unit = []
    for part in path.split(".")[:-1]:
        bare = re.sub(r"\[\d+\]$", "", part)
        if bare in children.get(module, {}):
            module = children[module][bare]
            unit.append(part)
        elif bare.startswith("gen_") or bare.startswith("g_"):
            unit.append(part)
        else:
            break
    label = re.sub(r"\[\d+\]", "[*]", ".".join(unit)) if unit else "(own logic)"
    return label, module


def word_of(instance):
    name = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


# Design graph

class Design:
    def __init__(self, cells, ports, instances, aliases):
        self.cells = cells
        self.instances = instances
        self.aliases = aliases
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.codes = {}
        for name, (cell, pins) in instances.items():
            library = cells.get(cell, {})
            for pin, net in pins.items():
                net = self.resolve(net)
                direction = library.get(pin, {}).get("direction")
                if direction is None and re.match(r"^(\w+)\[\d+\]$", pin):
                    direction = library.get(pin.split("[")[0], {}).get("direction")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net, kind in ports.items():
            if kind == "input":
                self.driver[net] = ("<port>", net)

    def resolve(self, net):
        for _ in range(10):
            if net not in self.aliases:
                break
            net = self.aliases[net]
        return net

    def code(self, cell, pin):
        if (cell, pin) not in self.codes:
            pins = self.cells[cell]
            inputs = [name for name, info in pins.items() if info["direction"] == "input"]
            self.codes[(cell, pin)] = (compile_function(pins[pin]["function"], inputs), inputs)
        return self.codes[(cell, pin)]

    def logic_driver(self, net):
        source = self.driver.get(net)
        if not source or source[0] == "<port>":
            return None
        cell = self.instances[source[0]][0]
        if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell) or cell not in self.cells:
            return None
        if self.cells[cell].get(source[1], {}).get("function") is None:
            return None
        return source

    def cone(self, net, depth_limit, keep):
        """Inner nets in evaluation order and the leaf nets of a depth-limited cone."""
        depth = {net: 0}
        queue = collections.deque([net])
        while queue:
            current = queue.popleft()
            source = self.logic_driver(current)
            if current == keep or source is None or depth[current] >= depth_limit:
                continue
            cell, pins = self.instances[source[0]]
            step = 0 if CLOCK_PASS.match(cell) else 1
            for pin in self.code(cell, source[1])[1]:
                child = self.resolve(pins[pin])
                if child not in depth or depth[child] > depth[current] + step:
                    depth[child] = depth[current] + step
                    if step == 0:
                        queue.appendleft(child)
                    else:
                        queue.append(child)

        def inner(current):
            return current != keep and depth[current] < depth_limit and self.logic_driver(current) is not None

        leaves = [n for n in depth if not inner(n)]
        ordered = []
        placed = set(leaves)
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in placed:
                continue
            if expanded:
                placed.add(current)
                ordered.append(current)
                continue
            stack.append((current, True))
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            for input_pin in self.code(cell, pin)[1]:
                child = self.resolve(pins[input_pin])
                if child not in placed:
                    stack.append((child, False))
        return ordered, leaves

    def evaluate(self, ordered, assignment, mask):
        values = dict(assignment)
        for net in ordered:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            code, inputs = self.code(cell, pin)
            local = {p: values[self.resolve(pins[p])] for p in inputs}
            values[net] = eval(code, {}, {"v": local, "mask": mask})
        return values


def truth_tables(count):
    width = 1 << count
    index = numpy.arange(width, dtype=numpy.uint64)
    tables = []
    for position in range(count):
        bits = ((index >> numpy.uint64(position)) & numpy.uint64(1)).astype(numpy.uint8)
        tables.append(int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little"))
    return tables, width


def hold_condition(design, instance, duty):
    """When a flop's data pin gives back its own output, independent of that output."""
    cell, pins = design.instances[instance]
    data = design.resolve(pins["D"])
    output = design.resolve(pins["QN"])
    ordered, leaves = design.cone(data, CONE_DEPTH, output)
    if output not in leaves:
        return {"kind": "loads every cycle"}
    for depth_limit in range(CONE_DEPTH, 0, -1):
        ordered, leaves = design.cone(data, depth_limit, output)
        if output in leaves and len(leaves) <= EXACT_INPUTS:
            break
    else:
        return {"kind": "cone too wide"}
    leaves = [output] + [n for n in leaves if n != output]
    tables, width = truth_tables(len(leaves))
    mask = (1 << width) - 1
    values = design.evaluate(ordered, dict(zip(leaves, tables)), mask)
    # D equals Q = !QN where D ^ QN is 1; keep the cases that hold for either QN
    equal = values[data] ^ tables[0]
    even = tables[0] ^ mask
    both = equal & (equal >> 1) & even
    hold = both | (both << 1)
    if hold == 0:
        return {"kind": "never holds"}
    result = {"kind": "holds", "inputs": len(leaves), "enable": None}

    # Take as enable the net of the cone, of either polarity, that is low only
    # where the flop holds and is low for the most time in the workload
    best = None
    for net in ordered + leaves[1:]:
        table = values[net]
        if net not in duty or ((table ^ (table >> 1)) & even):
            continue
        for polarity, closed, share in (("high", table ^ mask, duty[net]), ("low", table, 1.0 - duty[net])):
            if closed & ~hold & mask:
                continue
            if best is None or share < best[2]:
                best = (net, polarity, share, closed == hold)
    if best:
        result["enable"] = (best[0], best[1])
        result["load_share"] = best[2]
        result["exact"] = best[3]
    return result


# Clock network

def trace_clock(design, root):
    """Sinks of the tree from one port, with the clock gates and leaf driver of each."""
    sinks = {}
    tree = {}
    stack = [(design.resolve(root), ())]
    seen = set()
    while stack:
        net, gates = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        tree[net] = design.driver.get(net)
        for name, pin in design.loads.get(net, []):
            cell, pins = design.instances[name]
            if CLOCK_GATE.match(cell) and pin == "CLK":
                sinks[name] = (net, gates, pin)
                stack.append((design.resolve(pins["GCLK"]), gates + (name,)))
            elif CLOCK_PASS.match(cell):
                for out_pin, info in design.cells[cell].items():
                    if info["direction"] == "output" and out_pin in pins:
                        stack.append((design.resolve(pins[out_pin]), gates))
            else:
                sinks[name] = (net, gates, pin)
    return sinks, tree


def pin_capacitance(design, instance, pin):
    cell = design.instances[instance][0]
    return design.cells.get(cell, {}).get(pin, {}).get("capacitance", 0.0)


# Report

def analyse(args):
    progress(f"reading the kit's TT Liberty and {len(args.macro_lib)} macro views")
    cells = {}
    for name in KIT_LIBS:
        cells.update(read_liberty(os.path.join(args.lib_dir, name)))
    for path in args.macro_lib:
        cells.update(read_liberty(path))
    progress(f"reading {args.netlist}")
    ports, instances, aliases = read_netlist(args.netlist)
    design = Design(cells, ports, instances, aliases)
    progress(f"reading {args.power} and {args.activity}")
    power = read_power(args.power)
    activity = read_activity(args.activity)
    missing = [name for name, (cell, _) in instances.items()
               if name not in power and not re.match(r"^(TAPCELL|FILLER|DECAP)", cell)]
    if missing:
        raise Unreadable(f"{len(missing)} instances have no power, such as {missing[0]}")

    # Net duty from the driving pin
    duty = {}
    toggles = {}
    for net, (name, pin) in design.driver.items():
        key = pin if name == "<port>" else f"{name}.{pin}"
        if key in activity:
            toggles[net], duty[net] = activity[key]
    rates = {clock: activity.get(clock, (0, 0))[0] / 2.0 for clock in args.clock}
    for clock, rate in rates.items():
        if rate <= 0:
            raise Unreadable(f"no activity on the clock port {clock}")

    # Trace every clock, and keep the rate of each sink's own clock
    sinks, tree, sink_rate = {}, {}, {}
    for clock in args.clock:
        progress(f"tracing the {clock} tree")
        clock_sinks, clock_tree = trace_clock(design, clock)
        sinks.update(clock_sinks)
        tree.update(clock_tree)
        sink_rate.update({name: rates[clock] for name in clock_sinks})
    clock_instances = set()
    for net, source in tree.items():
        if source and source[0] != "<port>":
            clock_instances.add(source[0])

    # Groups as the power report keeps them
    groups = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in power.items():
        if MACRO.match(cell):
            group = "macro"
        elif name in clock_instances:
            group = "clock"
        elif SCAN_FLOP.match(cell) or re.match(r"^(DFF|DHL|DLL)", cell):
            group = "sequential"
        else:
            group = "combinational"
        groups[group] += total
        groups[f"{group}_leakage"] += leakage

    # Leaf share of each sink, by pin capacitance on its clock net
    net_capacitance = collections.Counter()
    for name, (net, gates, pin) in sinks.items():
        net_capacitance[net] += pin_capacitance(design, name, pin)
    for net, source in tree.items():
        for name, pin in design.loads.get(net, []):
            if name in clock_instances and name not in sinks:
                net_capacitance[net] += pin_capacitance(design, name, pin)

    def leaf_share(name):
        net, gates, pin = sinks[name]
        source = tree.get(net)
        if not source or source[0] == "<port>" or net_capacitance[net] == 0:
            return 0.0
        _, internal, switching, _, _ = power[source[0]]
        return (internal + switching) * pin_capacitance(design, name, pin) / net_capacitance[net]

    progress(f"{len(sinks)} clock sinks; reading the data cone of every flop")
    flops = [name for name in sinks if SCAN_FLOP.match(instances[name][0])]
    rows = []
    for count, name in enumerate(sorted(flops), 1):
        if count % 1000 == 0:
            progress(f"{count} of {len(flops)} flops")
        net, gates, pin = sinks[name]
        unit, module = unit_of(name, args.top, args.hierarchy)
        internal = power[name][1]
        row = {
            "instance": name, "word": word_of(name), "unit": unit, "module": module,
            "gates": list(gates), "flop_w": internal, "leaf_w": leaf_share(name),
            "output_toggles": toggles.get(design.resolve(instances[name][1]["QN"]), 0.0) / sink_rate[name],
        }
        if not gates:
            row.update(hold_condition(design, name, duty))
            enable = row.get("enable")
            if enable:
                row["enable_toggles"] = toggles.get(enable[0], 0.0) / sink_rate[name]
                row["enable"] = f"{enable[0]} {'high' if enable[1] == 'high' else 'low'} loads"
        rows.append(row)

    gate_rows = []
    for name, (net, gates, pin) in sinks.items():
        if CLOCK_GATE.match(instances[name][0]):
            cell, internal, switching, leakage, total = power[name]
            enable = design.resolve(instances[name][1].get("ENA", ""))
            gate_rows.append({"instance": name, "cell": cell, "power_w": internal + switching,
                              "leaf_w": leaf_share(name), "enable_duty": duty.get(enable)})
    return {"groups": dict(groups), "flops": rows, "gates": gate_rows, "clock_hz": rates}


def summarise(result, out):
    """Words that hold on an enable, with their clock and flop power."""
    words = collections.OrderedDict()
    for row in sorted(result["flops"], key=lambda r: (r["unit"], r["word"])):
        if row.get("kind") != "holds":
            continue
        entry = words.setdefault(row["word"], {"unit": row["unit"], "module": row["module"], "bits": 0,
                                               "flop_w": 0.0, "leaf_w": 0.0, "loads": [], "enables": set()})
        entry["bits"] += 1
        entry["flop_w"] += row["flop_w"]
        entry["leaf_w"] += row["leaf_w"]
        if "load_share" in row:
            entry["loads"].append(row["load_share"])
            entry["enables"].add(row["enable"])

    # One gate opens for a word when any of its bits loads, so take the worst
    # bit, and leave the share out unless every bit's enable is a net
    for entry in words.values():
        entry["load_share"] = max(entry["loads"]) if len(entry["loads"]) == entry["bits"] else None
        entry["enables"] = sorted(entry["enables"])
        del entry["loads"]
    with open(out, "w") as handle:
        json.dump({"groups": result["groups"], "clock_hz": result["clock_hz"], "words": words,
                   "flops": result["flops"], "gates": result["gates"]}, handle, indent=1)
    return words


def main():
    parser = argparse.ArgumentParser(description="Registers clocked every cycle that hold on an enable")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off's power check")
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off's workload run")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--clock", action="append", help="clock port, once for each clock (clk by default)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.clock = args.clock or ["clk"]
    try:
        args.hierarchy = read_hierarchy(args.rtl)
        result = analyse(args)
        words = summarise(result, args.out)
    except (Unreadable, OSError, EOFError, ValueError) as error:
        print(f"gating-gaps: FAIL {error}", flush=True)
        return 1
    progress("groups, mW: " + ", ".join(f"{k} {v * 1e3:.4f}" for k, v in sorted(result["groups"].items())))
    flops = result["flops"]
    kinds = collections.Counter("behind a gate" if row["gates"] else row.get("kind") for row in flops)
    progress("flops: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))

    # Words by their flop and leaf power, which bounds what a gate can save
    print(f"{'word':48} {'unit':28} {'bits':>4} {'flop uW':>8} {'leaf uW':>8} {'load':>7}")
    for word, entry in sorted(words.items(), key=lambda item: -(item[1]["flop_w"] + item[1]["leaf_w"])):
        load = "-" if entry["load_share"] is None else f"{entry['load_share']:.4f}"
        print(f"{word:48} {entry['unit']:28} {entry['bits']:4d} {entry['flop_w'] * 1e6:8.2f} "
              f"{entry['leaf_w'] * 1e6:8.2f} {load:>7}")
    bits = sum(entry["bits"] for entry in words.values())
    power = sum(entry["flop_w"] + entry["leaf_w"] for entry in words.values())
    progress(f"{len(words)} words of {bits} bits hold on an enable, {power * 1e3:.4f} mW in their flops and leaves")
    progress(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
