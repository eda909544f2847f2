#!/usr/bin/env python3
# Functional ECO patch of one kept module

import argparse
import gzip
import json
import random
import re
import sys


class PlanError(Exception):
    pass


def note(text):
    print(f"eco-plan: {text}", flush=True)


# Cell functions from Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                next_pin = re.search(r"\n\s*pin\s*\(", pin_body)
                if next_pin:
                    pin_body = pin_body[:next_pin.start()]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    for name in names:
        if name not in inputs:
            raise PlanError(f"function '{text}' reads {name}, which is no input")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    source = "lambda MASK, " + ", ".join(names) + ": (" + expression + ") & MASK" if names else \
        "lambda MASK: (" + expression + ") & MASK"
    return names, eval(source)


# Netlists

class Netlist:
    def __init__(self):
        self.cells = {}      # name -> {"master", "pins": {pin: net}, "x", "y", "status", "dont_touch"}
        self.ports = {}      # name -> (direction, net)

    def index(self, library):
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            kind = library.get(cell["master"])
            for pin, net in cell["pins"].items():
                direction = kind["pins"][pin][0] if kind and pin in kind["pins"] else "input"
                if direction == "output":
                    if net in self.driver:
                        raise PlanError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = (None, name)
            else:
                self.loads.setdefault(net, []).append((None, name))


def read_layout_dump(cells_path, ports_path):
    netlist = Netlist()
    with open(cells_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name, master, x, y, status, dont_touch = fields[:6]
            pins = {}
            if len(fields) > 6 and fields[6]:
                for item in fields[6].split(" "):
                    pin, net = item.split("=", 1)
                    pins[pin] = net
            netlist.cells[name] = {"master": master, "pins": pins, "x": int(x), "y": int(y),
                                   "status": status, "dont_touch": dont_touch == "1"}
    with open(ports_path) as handle:
        for line in handle:
            name, direction, net = line.rstrip("\n").split("\t")
            if net:
                netlist.ports[name] = (direction, net)
    return netlist


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise PlanError(f"no module in {path}")
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if head:
            if head.group(1) in ("input", "output"):
                for base in head.group(5).split(","):
                    base = unescape(base.strip())
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            netlist.ports[f"{base}[{bit}]"] = (head.group(1).upper(), f"{base}[{bit}]")
                    else:
                        netlist.ports[base] = (head.group(1).upper(), base)
            continue
        if statement.startswith("assign"):
            raise PlanError(f"{path}: assignments are not read ({statement[:60]})")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise PlanError(f"{path}: cannot read '{statement[:80]}'")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", instance.group(3)):
            pins[pin] = unescape(net.strip())
        netlist.cells[unescape(instance.group(2))] = {"master": instance.group(1), "pins": pins,
                                                      "x": 0, "y": 0, "status": "NONE", "dont_touch": False}
    return netlist


# Bit-parallel simulation

class Simulator:
    def __init__(self, netlist, library, width, seed, fixed):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.values = dict(fixed)
        self.functions = {}
        self.free_nets = set()

    def free(self, net):
        self.free_nets.add(net)
        return self.random.getrandbits(self.mask.bit_length())

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] is None:
                self.values[current] = self.free(current)
                stack.pop()
                continue
            cell_name, pin = driver
            cell = self.netlist.cells[cell_name]
            kind = self.library.get(cell["master"])
            if kind is None or kind["sequential"] or kind["pins"][pin][1] is None:
                self.values[current] = self.free(current)
                stack.pop()
                continue
            key = (cell["master"], pin)
            if key not in self.functions:
                inputs = [name for name, (direction, _) in kind["pins"].items() if direction == "input"]
                self.functions[key] = compile_function(kind["pins"][pin][1], inputs)
            names, function = self.functions[key]
            missing = [cell["pins"][name] for name in names
                       if name in cell["pins"] and cell["pins"][name] not in self.values]
            unconnected = [name for name in names if name not in cell["pins"]]
            if unconnected:
                raise PlanError(f"{cell_name} has no net on {', '.join(unconnected)}")
            if missing:
                if current in visiting:
                    raise PlanError(f"combinational loop through {cell_name}")
                visiting.add(current)
                stack.extend(missing)
                continue
            self.values[current] = function(self.mask, *[self.values[cell["pins"][name]] for name in names])
            visiting.discard(current)
            stack.pop()
        return self.values[net]


# Planning

def register_name(cell_name):
    return cell_name.replace("\\", "").split("$", 1)[0]


def new_net_name(net):
    return "eco_net_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")


def evaluate_source(expression, registers, mask):
    def lookup(match):
        name = match.group(1)
        if name not in registers:
            raise PlanError(f"no register {name} in the layout")
        return f"R[{name!r}]"
    code = re.sub(r"<([^>]+)>", lookup, expression)
    return eval(code, {"R": registers}) & mask


def main():
    parser = argparse.ArgumentParser(description="Plan a functional ECO of one kept module")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--settings", required=True, help="JSON: module prefix, clock port, inverter, port sources")
    parser.add_argument("--base-module", required=True, help="the module's netlist before the change")
    parser.add_argument("--new-module", required=True, help="the module's netlist after the change")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--width", type=int, default=2048)
    args = parser.parse_args()

    settings = json.load(open(args.settings))
    prefix = settings["prefix"]
    library = read_liberty(args.liberty)
    note(f"{len(library)} library cells read")

    layout = read_layout_dump(args.cells, args.ports)
    layout.index(library)
    base = read_verilog(args.base_module)
    base.index(library)
    new = read_verilog(args.new_module)
    new.index(library)
    note(f"layout: {len(layout.cells)} instances; module before: {len(base.cells)} cells, after: {len(new.cells)}")

    def combinational(name):
        kind = library.get(layout.cells[name]["master"])
        return kind is not None and not kind["sequential"] and \
            any(direction == "output" and function for direction, function in kind["pins"].values())

    def output_nets(name):
        kind = library[layout.cells[name]["master"]]
        return [net for pin, net in layout.cells[name]["pins"].items() if kind["pins"].get(pin, ("",))[0] == "output"]

    # Simulate the layout from random register and port values
    layout_sim = Simulator(layout, library, args.width, 1, {})
    mask = layout_sim.mask
    registers = {}
    for name, cell in layout.cells.items():
        kind = library.get(cell["master"])
        if kind and kind["sequential"] and "QN" in cell["pins"] and "CLK" in cell["pins"]:
            registers[register_name(name)] = ~layout_sim.value(cell["pins"]["QN"]) & mask
        elif kind and kind["sequential"] and "Q" in cell["pins"] and "CLK" in cell["pins"]:
            registers[register_name(name)] = layout_sim.value(cell["pins"]["Q"])

    # Take the module's inputs as the settings build them from registers
    port_values = {}
    for port, expression in settings["port_sources"].items():
        port_values[port] = evaluate_source(expression, registers, mask)
    for port, (direction, _) in new.ports.items():
        if direction == "INPUT" and port not in port_values and port != settings["clock_port"]:
            raise PlanError(f"the settings give no source for input {port}")

    # Pair the module's registers with the layout's, by name
    module_registers = {}
    for netlist, label in ((base, "before"), (new, "after")):
        for name, cell in netlist.cells.items():
            kind = library.get(cell["master"])
            if kind is None:
                raise PlanError(f"no library cell {cell['master']} for {name}")
            if kind["sequential"]:
                layout_name = None
                for candidate in layout.cells:
                    if register_name(candidate) == prefix + register_name(name):
                        layout_name = candidate
                if layout_name is None:
                    raise PlanError(f"register {name} of the module {label} has no register in the layout; "
                                    "a new register needs a clock leaf and a scan position")
                module_registers.setdefault(label, {})[name] = layout_name

    def module_values(netlist, label):
        fixed = {port_net: port_values[port] for port, (direction, port_net) in netlist.ports.items()
                 if direction == "INPUT" and port in port_values}
        for name, layout_name in module_registers.get(label, {}).items():
            for pin in ("QN", "Q"):
                if pin in netlist.cells[name]["pins"] and pin in layout.cells[layout_name]["pins"]:
                    fixed[netlist.cells[name]["pins"][pin]] = layout_sim.value(layout.cells[layout_name]["pins"][pin])
        return Simulator(netlist, library, args.width, 2, fixed)

    base_sim = module_values(base, "before")
    new_sim = module_values(new, "after")

    def input_nets(name):
        kind = library[layout.cells[name]["master"]]
        return [net for pin, net in layout.cells[name]["pins"].items() if kind["pins"].get(pin, ("",))[0] == "input"]

    # Signatures of what the old module reads, its inputs and its registers,
    # in either polarity
    literals = {}
    for port, value in port_values.items():
        literals[value] = port
        literals[~value & mask] = "~" + port
    register_pins = set()
    for name, layout_name in module_registers.get("before", {}).items():
        register_pins.add((layout_name, "D"))
        for pin in ("QN", "Q"):
            if pin in layout.cells[layout_name]["pins"]:
                value = layout_sim.value(layout.cells[layout_name]["pins"][pin])
                literals[value] = layout_name
                literals[~value & mask] = "~" + layout_name

    # Signatures of its outputs, in either polarity
    outputs = {}
    for port, (direction, port_net) in base.ports.items():
        if direction == "OUTPUT":
            value = base_sim.value(port_net)
            outputs[value] = (port, False)
            outputs[~value & mask] = (port, True)

    # The cone of a net back to the nets that carry the module's inputs, or
    # None where it reaches other registers or ports
    def cone(net):
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if layout_sim.value(current) in literals:
                continue
            cell = layout.driver.get(current, (None, None))[0]
            if cell is None or not combinational(cell) or layout.cells[cell]["dont_touch"]:
                return None, None
            cells.add(cell)
            stack.extend(input_nets(cell))
        return cells, seen

    # Gather the old module's gates: the cones of the nets that first carry
    # each output, where repair may have moved the gates that drive them out
    # of the module, and of the registers' next state. Logic elsewhere that
    # happens to equal an output reads more than the module's inputs, and its
    # cone is not taken.
    candidates = {}
    for net, (cell, _) in sorted(layout.driver.items()):
        if cell is not None and combinational(cell) and layout_sim.value(net) in outputs:
            cells, nets = cone(net)
            if cells is not None:
                candidates[net] = (outputs[layout_sim.value(net)][0], cells, nets)
    region = set()
    for net, (port, cells, nets) in candidates.items():
        if not any(other != net and candidates[other][0] == port for other in nets if other in candidates):
            region |= cells
    for cell, pin in sorted(register_pins):
        cells, nets = cone(layout.cells[cell]["pins"][pin])
        if cells is None:
            raise PlanError(f"the next state of {cell} reads more than the old module's inputs")
        region |= cells
    named = sum(1 for name in region if name.startswith(prefix))
    outside_names = sorted(name for name in layout.cells
                           if name.startswith(prefix) and combinational(name) and name not in region)
    note(f"old module: {len(region)} gates, {named} of them named {prefix}*, {len(region) - named} named by repair")
    if outside_names:
        note(f"gates named {prefix}* outside the replaced cones, which stay: {' '.join(outside_names)}")

    # Name each net that leaves the old gates by the output it carries
    exits = {}
    for name in sorted(region):
        for net in output_nets(name):
            outside = [(cell, pin) for cell, pin in layout.loads.get(net, [])
                       if cell not in region and (cell, pin) not in register_pins]
            if not outside:
                continue
            signature = layout_sim.value(net)
            if signature in outputs:
                exits[net] = (*outputs[signature], outside)
            elif signature not in literals:
                raise PlanError(f"net {net} leaves the old module's gates and carries none of its outputs")
    for port in {port for port, _ in outputs.values()}:
        if not any(entry[0] == port for entry in exits.values()):
            raise PlanError(f"no net of the layout carries the old module's output {port}")
    note("old outputs: " + ", ".join(f"{port}{'(inverted)' if inverted else ''}={net}"
                                      for net, (port, inverted, _) in sorted(exits.items(), key=lambda e: e[1][0])))

    # Check the old next state against the layout's, which proves the port sources
    for name, layout_name in module_registers.get("before", {}).items():
        want = base_sim.value(base.cells[name]["pins"]["D"])
        got = layout_sim.value(layout.cells[layout_name]["pins"]["D"])
        if want != got:
            raise PlanError(f"the layout's next state of {layout_name} differs from the old module's; "
                            "the port sources in the settings are wrong")
    note("the old module's next state matches the layout's")

    # Find a net of the layout for each input, true and inverted, preferring
    # the nets that the old gates read
    read_by_region = set()
    for name in region:
        kind = library[layout.cells[name]["master"]]
        for pin, net in layout.cells[name]["pins"].items():
            if kind["pins"].get(pin, ("",))[0] == "input":
                read_by_region.add(net)
    by_signature = {}
    for net, (cell, _) in layout.driver.items():
        if cell is None or cell not in region:
            by_signature.setdefault(layout_sim.value(net), []).append(net)

    center_x = sum(layout.cells[name]["x"] for name in region) / len(region)
    center_y = sum(layout.cells[name]["y"] for name in region) / len(region)

    def distance(net):
        cell = layout.driver[net][0]
        if cell is None:
            return float("inf")
        return abs(layout.cells[cell]["x"] - center_x) + abs(layout.cells[cell]["y"] - center_y)

    def best_net(signature):
        candidates = by_signature.get(signature, [])
        if not candidates:
            return None
        return sorted(candidates, key=lambda net: (net not in read_by_region, distance(net), net))[0]

    # Map the new module's nets onto the layout
    net_map = {}       # new module net -> layout net
    dropped = set()    # inverters whose job an inverted layout net does
    added = []         # extra inverters: (name, input layout net, output layout net)
    for port, (direction, port_net) in new.ports.items():
        if direction != "INPUT" or port == settings["clock_port"]:
            continue
        value = port_values[port]
        true_net = best_net(value)
        inverted_net = best_net(~value & mask)
        inverters = [cell for cell, pin in new.loads.get(port_net, [])
                     if cell is not None and new.cells[cell]["master"].startswith("INV")]
        others = [cell for cell, pin in new.loads.get(port_net, []) if cell not in inverters]
        if inverted_net:
            for cell in inverters:
                dropped.add(cell)
                net_map[new.cells[cell]["pins"]["Y"]] = inverted_net
        if others or (inverters and not inverted_net):
            if true_net:
                net_map[port_net] = true_net
            elif inverted_net:
                net_map[port_net] = new_net_name(port_net)
                added.append((f"{port_net}", inverted_net, net_map[port_net]))
            else:
                raise PlanError(f"no net of the layout carries input {port}")
        note(f"input {port}: {net_map.get(port_net, '-')} true, {inverted_net or '-'} inverted, "
             f"{len([cell for cell in inverters if cell in dropped])} inverters dropped")

    # Keep the layout's registers: their outputs stand for the module's
    for name, layout_name in module_registers.get("after", {}).items():
        for pin in ("QN", "Q"):
            if pin in new.cells[name]["pins"]:
                net_map[new.cells[name]["pins"][pin]] = layout.cells[layout_name]["pins"][pin]
    for cell_name, cell in new.cells.items():
        if cell_name in dropped or library[cell["master"]]["sequential"]:
            continue
        for pin, net in cell["pins"].items():
            if net not in net_map:
                net_map[net] = new_net_name(net)

    # Plan the new gates and the pins that move to them
    gates = []
    for cell_name, cell in sorted(new.cells.items()):
        if cell_name in dropped or library[cell["master"]]["sequential"]:
            continue
        gates.append({"name": cell_name, "master": cell["master"],
                      "pins": {pin: net_map[net] for pin, net in cell["pins"].items()}})
    inverter = settings["inverter"]
    for port_net, source, target in added:
        gates.append({"name": "inverter_" + new_net_name(port_net)[8:], "master": inverter,
                      "pins": {"A": source, "Y": target}})
    moves = []
    output_inverters = {}
    for net, (port, inverted, outside) in sorted(exits.items()):
        target = net_map[new.ports[port][1]]
        if inverted:
            if port not in output_inverters:
                output_inverters[port] = new_net_name(port) + "_n"
                gates.append({"name": "inverter_" + new_net_name(port)[8:], "master": inverter,
                              "pins": {"A": target, "Y": output_inverters[port]}})
            target = output_inverters[port]
        for cell, pin in outside:
            moves.append((cell, pin, target))
    for name, layout_name in module_registers.get("after", {}).items():
        moves.append((layout_name, "D", net_map[new.cells[name]["pins"]["D"]]))

    # Check the patch: simulate the patched layout and compare every moved
    # pin with the new module
    patched = Netlist()
    patched.cells = {name: {**cell, "pins": dict(cell["pins"])} for name, cell in layout.cells.items()}
    patched.ports = dict(layout.ports)
    for gate in gates:
        patched.cells["eco:" + gate["name"]] = {"master": gate["master"], "pins": dict(gate["pins"]),
                                                 "x": 0, "y": 0, "status": "NONE", "dont_touch": False}
    for cell, pin, net in moves:
        if cell is None:
            raise PlanError(f"port {pin} would move; ports stay as they are")
        patched.cells[cell]["pins"][pin] = net
    patched.index(library)
    fixed = {net: layout_sim.values[net] for net in layout_sim.free_nets}
    patched_sim = Simulator(patched, library, args.width, 3, fixed)
    for port, (direction, port_net) in new.ports.items():
        if direction != "OUTPUT":
            continue
        want = new_sim.value(port_net)
        for net, (exit_port, inverted, outside) in exits.items():
            if exit_port != port:
                continue
            for cell, pin in outside:
                got = patched_sim.value(patched.cells[cell]["pins"][pin])
                if got != (~want & mask if inverted else want):
                    raise PlanError(f"{cell}/{pin} does not see the new {port}")
    for name, layout_name in module_registers.get("after", {}).items():
        if patched_sim.value(patched.cells[layout_name]["pins"]["D"]) != new_sim.value(new.cells[name]["pins"]["D"]):
            raise PlanError(f"{layout_name}/D does not see the new next state")

    # Sweep the old gates that nothing reads, as the layout step will, and
    # check that no net left carries an old output that the change altered
    def is_read(name):
        kind = library[patched.cells[name]["master"]]
        for pin, net in patched.cells[name]["pins"].items():
            if kind["pins"].get(pin, ("",))[0] == "output" and patched.loads.get(net):
                return True
        return False
    swept = 0
    changed = True
    while changed:
        changed = False
        for name in sorted(region):
            if name in patched.cells and not is_read(name):
                del patched.cells[name]
                patched.index(library)
                swept += 1
                changed = True
    patched_sim = Simulator(patched, library, args.width, 4, fixed)
    new_outputs = {}
    for port, (direction, port_net) in new.ports.items():
        if direction == "OUTPUT":
            value = new_sim.value(port_net)
            new_outputs[port] = (value, ~value & mask)
    for net, (cell, _) in sorted(patched.driver.items()):
        if cell is None or not library.get(patched.cells[cell]["master"]) or \
                library[patched.cells[cell]["master"]]["sequential"]:
            continue
        old = outputs.get(layout_sim.value(net)) if net in layout_sim.values else None
        value = patched_sim.value(net)
        if old and value == layout_sim.value(net) and value not in new_outputs[old[0]]:
            raise PlanError(f"net {net} still carries the old {old[0]} after the patch")
    note(f"patch checked on {args.width} random states: every moved pin sees the new module, and no net "
         f"left after removing {swept} old gates carries an old output")

    # Write the patch as Tcl lists
    with open(args.out, "w") as handle:
        handle.write("# Functional ECO patch, written by flow/stages/eco_plan.py\n")
        handle.write("set eco_patch_gates {\n")
        for gate in gates:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(gate["pins"].items()))
            handle.write(f"  {{{{{gate['name']}}} {gate['master']} {{{pins}}}}}\n")
        handle.write("}\nset eco_patch_moves {\n")
        for cell, pin, net in moves:
            handle.write(f"  {{{{{cell}}} {pin} {{{net}}}}}\n")
        handle.write("}\nset eco_patch_region {\n")
        for name in sorted(region):
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")
    kinds = {}
    for gate in gates:
        kinds[gate["master"]] = kinds.get(gate["master"], 0) + 1
    note(f"{len(gates)} gates ({', '.join(f'{count} {master}' for master, count in sorted(kinds.items()))}), "
         f"{len(dropped)} inverters taken from the layout, {len(moves)} pins moved; wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        note(f"error: {error}")
        sys.exit(1)
