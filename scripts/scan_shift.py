#!/usr/bin/env python3
# Scan chain tracer and shift testbench writer

import argparse
import os
import re
import sys


class NetlistError(Exception):
    pass


SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
KIT_CELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
OWN_MODEL_PINS = {
    "SCAN_FLOP": {"QN": "output", "D": "input", "SE": "input", "SI": "input", "CLK": "input"},
    "CLOCK_GATE": {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"},
}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.X | re.S)


def progress(message):
    print(f"scan-shift: {message}", flush=True)


# Netlist reading

def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        kind = match.lastgroup
        value = match.group()
        if kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    if position != len(text):
        raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].split(chr(10))[0]}'")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}          # name -> (direction, msb, lsb)
        self.buses = {}          # declared vectors: name -> (msb, lsb)
        self.instances = {}      # name -> (cell, {pin: [bit, ...] msb first})
        self.aliases = []        # (bit, bit) from assign statements


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path
        self.constants = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def name(self):
        kind, value, _ = self.take()
        if kind == "ident":
            return value
        if kind == "escaped":
            return value[1:]
        self.fail(f"expected a name, found '{value}'")

    def number(self):
        kind, value, _ = self.take()
        if kind != "number" or "'" in value:
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = self.module()
            found[module.name] = module
        if not found:
            raise NetlistError(f"{self.path}: no module")
        return found

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.name())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module)
        for port in module.port_order:
            if port not in module.ports:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        kind = self.take()[1]
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
        while True:
            name = self.name()
            if msb is not None:
                module.buses[name] = (msb, lsb)
            if kind != "wire":
                module.ports[name] = (kind, msb, lsb)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            self.fail(f"parameters on cell {cell} are not expected in a netlist")
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.fail(f"instance {name} appears twice")
        module.instances[name] = (cell, pins)

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value, _ = self.peek()
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value else 32
            bits = []
            for _ in range(width):
                self.constants += 1
                bits.append(f"'constant{self.constants}")
            return bits
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in module.buses:
            msb, lsb = module.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path):
    try:
        with open(path, encoding="ascii") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"{path}: {error}")
    parser = Parser(tokenize(text, path), path)
    return parser.modules()


# Cell models

def model_ports(path):
    """Pin directions of every module in a model file."""
    ports = {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
        name, header, body = match.groups()
        pins = {}
        for statement in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
            direction, names = statement.groups()
            names = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", names)
            for pin in names.split(","):
                if pin.strip():
                    pins[pin.strip()] = direction
        for declared in re.finditer(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", header or ""):
            pins[declared.group(2)] = declared.group(1)
        ports[name] = pins
    return ports


def own_models(path):
    """Cells defined in the project's model file by its model macros."""
    models = {}
    with open(path, encoding="utf-8") as handle:
        for match in re.finditer(r"^`(SCAN_FLOP|CLOCK_GATE)\((\w+)\)", handle.read(), re.M):
            models[match.group(2)] = dict(OWN_MODEL_PINS[match.group(1)])
    return models


class Library:
    def __init__(self, cell_dir, own_file, macro_files, black_boxes):
        self.kit = {}
        self.kit_files = []
        for name in KIT_CELL_FILES:
            path = os.path.join(cell_dir, name)
            if not os.path.isfile(path):
                raise NetlistError(f"cell model file {path} is missing")
            self.kit_files.append(path)
            self.kit.update(model_ports(path))
        self.sequential = set(model_ports(os.path.join(cell_dir, "asap7sc7p5t_SEQ_RVT_TT_220101.v")))
        self.own = own_models(own_file)
        self.macros = {}
        for path in macro_files:
            self.macros.update(model_ports(path))
        self.black_boxes = set(black_boxes)

    def resolve(self, cells):
        """Pin directions of every cell used, and the flavours that need an alias."""
        directions = {}
        aliases = {}
        missing = []
        for cell in sorted(cells):
            if cell in self.own:
                directions[cell] = self.own[cell]
            elif cell in self.kit:
                directions[cell] = self.kit[cell]
            elif cell in self.macros:
                directions[cell] = self.macros[cell]
            elif cell in self.black_boxes:
                directions[cell] = None
            else:
                flavour = FLAVOUR.match(cell)
                twin = flavour.group(1) + "R" if flavour else None
                if twin in self.kit and twin not in self.sequential:
                    directions[cell] = self.kit[twin]
                    aliases[cell] = twin
                else:
                    missing.append(cell)
        if missing:
            raise NetlistError("no simulation model for " + ", ".join(missing))
        return directions, aliases


# Connectivity

class Design:
    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.root = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        self.box_pins = {}
        for name, (cell, pins) in module.instances.items():
            pin_directions = directions[cell]
            for pin, bits in pins.items():
                if pin_directions is not None and pin not in pin_directions:
                    raise NetlistError(f"{name}: cell {cell} has no pin {pin}")
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    width = len(bits)
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if pin_directions is None:
                        self.box_pins.setdefault(net, []).append((name, pin_bit))
                    elif pin_directions[pin] == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for port, (direction, msb, lsb) in module.ports.items():
            for bit in self.port_bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("", bit))
                else:
                    self.loads.setdefault(net, []).append(("", bit))

    def find(self, bit):
        while self.root.get(bit, bit) != bit:
            bit = self.root[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.root[left] = right

    def port_bits(self, port):
        direction, msb, lsb = self.module.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]

    def cell(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.find(bits[0])

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def trace_back(self, port_bit):
        """Walk from a scan output to its source: flops in shift order, inversions, source."""
        flops = []
        inversions = 0
        seen = set()
        net = self.find(port_bit)
        while True:
            if net in seen:
                return flops[::-1], inversions, ("loop", net)
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                if net in self.box_pins:
                    return flops[::-1], inversions, ("box", self.box_pins[net])
                return flops[::-1], inversions, ("open", net)
            instance, pin = driver
            if instance == "":
                return flops[::-1], inversions, ("port", pin)
            cell = self.cell(instance)
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(instance)
                inversions += 1
                net = self.pin_net(instance, "SI")
            elif BUFFER.match(cell):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = self.pin_net(instance, "A")
            else:
                return flops[::-1], inversions, ("cell", f"{instance} ({cell}) pin {pin}")
            if net is None:
                return flops[::-1], inversions, ("open", f"{instance} has no input net")

    def trace_forward(self, port_bit):
        """Black-box pins that an input port reaches through buffers and inverters."""
        found = []
        pending = [self.find(port_bit)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            found.extend(self.box_pins.get(net, []))
            for instance, pin in self.loads.get(net, []):
                if instance and (BUFFER.match(self.cell(instance)) or INVERTER.match(self.cell(instance))):
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        pending.append(output)
        return found

    def clock_root(self, net, cache):
        if net in cache:
            return cache[net]
        root = None
        driver = self.driver(net)
        if driver is not None:
            instance, pin = driver
            if instance == "":
                root = pin
            else:
                cell = self.cell(instance)
                source = None
                if CLOCK_GATE.match(cell):
                    source = self.pin_net(instance, "CLK")
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    source = self.pin_net(instance, "A")
                if source is not None:
                    root = self.clock_root(source, cache)
        cache[net] = root
        return root


def port_index(bit):
    match = re.match(r"^(\w+)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def analyse(design, scan_in, scan_out, limit):
    """Chains of the level, pass-through ports, and every structural error."""
    errors = []
    chains = []
    passes = []
    flop_chain = {}
    repeated = []
    clock_cache = {}
    if scan_out not in design.module.ports or scan_in not in design.module.ports:
        raise NetlistError(f"module {design.module.name} has no {scan_in} or {scan_out} port")

    for bit in design.port_bits(scan_out):
        index = port_index(bit)[1]
        flops, inversions, (kind, where) = design.trace_back(bit)
        if kind == "port" and port_index(where)[0] == scan_in and flops:
            source = port_index(where)[1]
            clocks = set()
            for flop in flops:
                clocks.add(design.clock_root(design.pin_net(flop, "CLK"), clock_cache))
                if flop in flop_chain:
                    repeated.append(flop)
                flop_chain[flop] = index
            chain = {"index": index, "source": source, "length": len(flops), "inverted": inversions % 2,
                     "clocks": sorted(str(clock) for clock in clocks), "flops": flops}
            chains.append(chain)
            if source != index:
                errors.append(f"{bit} traces back to {scan_in}[{source}], not to {scan_in}[{index}]")
            if len(flops) > limit:
                errors.append(f"chain {index} has {len(flops)} flops, over the limit of {limit}")
            if len(clocks) != 1 or None in clocks:
                errors.append(f"chain {index} has flops on clocks {chain['clocks']}")
        elif kind == "box" and not flops:
            boxes = [(instance, pin) for instance, pin in where if port_index(pin)[0] == scan_out]
            if len(boxes) != 1:
                errors.append(f"{bit} is driven by block pins {where}")
                continue
            instance, pin = boxes[0]
            inner = port_index(pin)[1]
            reached = [entry for entry in design.trace_forward(f"{scan_in}[{index}]")
                       if port_index(entry[1])[0] == scan_in]
            if reached != [(instance, f"{scan_in}[{inner}]")]:
                errors.append(f"{bit} comes from {instance}/{pin}, but {scan_in}[{index}] reaches {reached}")
            passes.append({"index": index, "instance": instance, "inner": inner})
        else:
            detail = where if isinstance(where, str) else str(where)
            errors.append(f"{bit}: chain broken after {len(flops)} flops, at {kind} {detail}")

    if repeated:
        errors.append(f"{len(repeated)} scan flops are on more than one chain, e.g. {', '.join(repeated[:3])}")
    all_flops = [name for name, (cell, _) in design.module.instances.items() if SCAN_FLOP.match(cell)]
    unchained = [name for name in all_flops if name not in flop_chain]
    if unchained:
        errors.append(f"{len(unchained)} scan flops are on no chain, e.g. {', '.join(unchained[:5])}")
    if not chains:
        errors.append("no chain to shift")
    chains.sort(key=lambda chain: chain["index"])
    passes.sort(key=lambda entry: entry["index"])
    clocks = sorted({clock for chain in chains for clock in chain["clocks"] if clock != "None"})
    return chains, passes, errors, len(all_flops), clocks


# Testbench

def port_declaration(design, port):
    direction, msb, lsb = design.module.ports[port]
    vector = f" [{msb}:{lsb}]" if msb is not None else ""
    kind = "logic" if direction == "input" else "wire"
    return f"  {kind}{vector} {verilog_name(port)};"


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


def write_testbench(path, design, chains, clocks, holds, scan_in, scan_out, period, seed):
    longest = max(chain["length"] for chain in chains)
    phase = 2 * longest + 8
    half = period / 2
    ports = design.module.port_order
    lines = [
        "// Scan shift testbench",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int PHASE = {phase};",
        f"  localparam int CYCLES = 2 * PHASE;",
        f"  localparam realtime HALF_PERIOD = {half:.4f};",
        "  localparam int PORT [CHAINS] = '{" + ", ".join(str(c["index"]) for c in chains) + "};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(c["inverted"]) for c in chains) + "};",
        "",
    ]
    for port in ports:
        lines.append(port_declaration(design, port))
    connections = ",\n".join(f"    .{verilog_name(port)}({verilog_name(port)})" for port in ports)
    lines += ["", f"  {verilog_name(design.module.name)} dut (", connections, "  );", ""]

    lines += [
        "  bit stream [CHAINS][CYCLES];",
        "  int checked [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int unknowns [CHAINS];",
        "  int reported;",
        "  int failed;",
        f"  longint unsigned state = 64'd{seed};",
        "",
        "  // Draw one bit of the random pattern",
        "  function automatic bit draw();",
        "    state ^= state << 13;",
        "    state ^= state >> 7;",
        "    state ^= state << 17;",
        "    return state[32];",
        "  endfunction",
        "",
        "  initial begin",
        "    // hold the shift controls and leave every other input unknown",
    ]
    for port in ports:
        direction = design.module.ports[port][0]
        if direction != "input" or port == scan_in or port in clocks:
            continue
        value = f"'{holds[port]}" if port in holds else "'x"
        lines.append(f"    {verilog_name(port)} = {value};")
    lines.append(f"    {scan_in} = '0;")
    for clock in clocks:
        lines.append(f"    {verilog_name(clock)} = 1'b0;")
    lines += [
        "",
        "    // walking one, then a random pattern, each filling the longest chain twice",
        "    for (int c = 0; c < CHAINS; c++)",
        "      for (int t = 0; t < CYCLES; t++)",
        "        stream[c][t] = (t < PHASE) ? (t == c + 1) : draw();",
        "",
        f"    $display(\"scan-shift: %0d chains, longest %0d, %0d cycles at {period:g} ns\", CHAINS, "
        f"{longest}, CYCLES);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (cycle >= LENGTH[c]) begin",
        "          logic seen;",
        "          bit expected;",
        f"          seen = {scan_out}[PORT[c]];",
        "          expected = stream[c][cycle - LENGTH[c]] ^ INVERTED[c];",
        "          checked[c]++;",
        "          if ($isunknown(seen)) unknowns[c]++;",
        "          else if (seen !== expected) mismatches[c]++;",
        "          if (seen !== expected && reported < 20) begin",
        "            reported++;",
        f"            $display(\"scan-shift: {scan_out}[%0d] is %b at cycle %0d, expected %b\", "
        "PORT[c], seen, cycle, expected);",
        "          end",
        "        end",
        f"        {scan_in}[PORT[c]] = stream[c][cycle];",
        "      end",
        f"      #(HALF_PERIOD) {'; '.join(verilog_name(c) + ' = 1' for c in clocks)};",
        f"      #(HALF_PERIOD) {'; '.join(verilog_name(c) + ' = 0' for c in clocks)};",
        "      if (cycle % 500 == 499) $display(\"scan-shift: cycle %0d of %0d\", cycle + 1, CYCLES);",
        "    end",
        "",
        "    // report every chain",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      $display(\"scan-shift: chain %0d length %0d inverted %0d: %0d checked, %0d mismatches, "
        "%0d unknown\", PORT[c], LENGTH[c], INVERTED[c], checked[c], mismatches[c], unknowns[c]);",
        "      if (mismatches[c] != 0 || unknowns[c] != 0 || checked[c] == 0) failed++;",
        "    end",
        "    if (failed != 0) begin",
        "      $display(\"scan-shift: FAIL, %0d of %0d chains\", failed, CHAINS);",
        "      $error(\"scan shift failed\");",
        "    end else begin",
        "      $display(\"scan-shift: PASS, %0d chains\", CHAINS);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_aliases(path, aliases, directions):
    lines = ["// Threshold-voltage flavours of kit cells, as their RVT function", "", "`timescale 1ns/1ps", ""]
    for cell, twin in sorted(aliases.items()):
        pins = list(directions[cell])
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {directions[cell][pin]} {pin};")
        lines.append(f"  {twin} rvt ({', '.join(f'.{pin}({pin})' for pin in pins)});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_stubs(path, module, black_boxes):
    """Black boxes as sinks: every pin an input, so their outputs float."""
    widths = {}
    for cell, pins in module.instances.values():
        if cell in black_boxes:
            for pin, bits in pins.items():
                widths.setdefault(cell, {})
                widths[cell][pin] = max(widths[cell].get(pin, 1), len(bits))
    lines = ["// Partitions as empty blocks", "", "`timescale 1ns/1ps", ""]
    for cell, pins in sorted(widths.items()):
        lines.append(f"module {cell} ({', '.join(sorted(pins))});")
        for pin, width in sorted(pins.items()):
            vector = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  input {vector}{pin};")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def module_bits(module, port):
    direction, msb, lsb = module.ports[port]
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


def flatten(modules, top):
    """The top with each instance of a partition netlist replaced by its cells, named INSTANCE/CELL."""
    flat = Module(top.name)
    flat.port_order, flat.ports, flat.buses = top.port_order, top.ports, top.buses
    flat.aliases = list(top.aliases)
    copies = 0
    for name, (cell, pins) in top.instances.items():
        if cell not in modules:
            flat.instances[name] = (cell, pins)
            continue
        inner = modules[cell]
        copies += 1
        binding = {}
        for port in inner.ports:
            bits = module_bits(inner, port)
            outer = pins.get(port, [])
            if outer and len(outer) != len(bits):
                raise NetlistError(f"{name}: pin {port} has {len(outer)} bits, {cell} declares {len(bits)}")
            binding.update(zip(bits, outer))
        for pin in pins:
            if pin not in inner.ports:
                raise NetlistError(f"{name}: {cell} has no port {pin}")

        def local(bit, prefix=name + "/", binding=binding):
            return binding.get(bit, prefix + bit)

        for inner_name, (inner_cell, inner_pins) in inner.instances.items():
            if inner_cell in modules:
                raise NetlistError(f"{name}/{inner_name}: partitions within partitions are not expected")
            flat.instances[f"{name}/{inner_name}"] = (
                inner_cell, {pin: [local(bit) for bit in bits] for pin, bits in inner_pins.items()})
        flat.aliases.extend((local(left), local(right)) for left, right in inner.aliases)
    return flat, copies


def load(netlist, top, cell_models, own_models, macro_models, black_boxes, block_netlists=()):
    progress(f"reading {netlist}")
    modules = read_netlist(netlist)
    if top not in modules:
        raise NetlistError(f"{netlist}: no module {top}")
    module = modules[top]
    blocks = {}
    for path in block_netlists:
        progress(f"reading {path}")
        blocks.update(read_netlist(path))
    if blocks:
        module, copies = flatten(blocks, module)
        progress(f"{copies} partition copies of {', '.join(sorted(blocks))} joined into {top}")
    cells = {cell for cell, _ in module.instances.values()}
    library = Library(cell_models, own_models, macro_models, black_boxes)
    directions, aliases = library.resolve(cells)
    progress(f"{len(module.instances)} instances of {len(cells)} cells, "
             f"{len(aliases)} cells simulated as their RVT twin")
    return module, directions, aliases, library


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift testbench.")
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True, help="folder for the testbench and the file list")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--own-models", required=True, help="the project's scan flop and clock-gate models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--block-netlist", nargs="*", default=[], help="netlists of partitions to shift through")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--hold", nargs="*", default=["test_mode=1", "scan_en=1"])
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--limit", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        module, directions, aliases, library = load(args.netlist, args.module, args.cell_models, args.own_models,
                                                    args.macro_models, args.black_box, args.block_netlist)
        cells = {cell for cell, _ in module.instances.values()}
        design = Design(module, directions)

        holds = {}
        for hold in args.hold:
            port, value = hold.split("=")
            if port not in module.ports or module.ports[port][0] != "input":
                raise NetlistError(f"no input port {port} to hold")
            holds[port] = value

        chains, passes, errors, flop_count, clocks = analyse(design, args.scan_in, args.scan_out, args.limit)
    except NetlistError as error:
        progress(f"FAIL, {error}")
        return 2

    for chain in chains:
        progress(f"chain {chain['index']:2d} from {args.scan_in}[{chain['source']}]: {chain['length']} flops, "
                 f"{'inverted' if chain['inverted'] else 'not inverted'}, clock {', '.join(chain['clocks'])}")
    for entry in passes:
        progress(f"{args.scan_out}[{entry['index']}] passes through {entry['instance']} chain {entry['inner']}")
    progress(f"{flop_count} scan flops, {sum(c['length'] for c in chains)} on {len(chains)} chains, "
             f"{len(passes)} chains pass through blocks")
    for clock in clocks:
        if clock in holds:
            errors.append(f"clock {clock} is also held")

    os.makedirs(args.out, exist_ok=True)
    summary = os.path.join(args.out, "chains.txt")
    with open(summary, "w") as handle:
        handle.write("port source length inverted clock first last\n")
        for chain in chains:
            handle.write(f"{chain['index']} {chain['source']} {chain['length']} {chain['inverted']} "
                         f"{'+'.join(chain['clocks'])} {chain['flops'][0]} {chain['flops'][-1]}\n")
        for entry in passes:
            handle.write(f"{entry['index']} {entry['instance']}/{args.scan_in}[{entry['inner']}] pass\n")

    for error in errors:
        progress(f"error: {error}")
    if not chains:
        progress("FAIL, no chain to simulate")
        return 1

    write_aliases(os.path.join(args.out, "flavours.v"), aliases, directions)
    write_stubs(os.path.join(args.out, "blocks.v"), module, set(args.black_box))
    write_testbench(os.path.join(args.out, "scan_shift_tb.sv"), design, chains, clocks, holds,
                    args.scan_in, args.scan_out, args.period, args.seed)
    used_macros = [path for path in args.macro_models
                   if set(model_ports(path)) & cells]
    files = library.kit_files + [os.path.abspath(args.own_models)] + [os.path.abspath(p) for p in used_macros]
    files += [os.path.join(os.path.abspath(args.out), name) for name in ("flavours.v", "blocks.v")]
    files += [os.path.abspath(path) for path in args.block_netlist]
    files += [os.path.abspath(args.netlist), os.path.join(os.path.abspath(args.out), "scan_shift_tb.sv")]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    progress(f"wrote the testbench for {len(chains)} chains in {args.out}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
