#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MAX_CHAIN = 300
FLOP_DELAY_NS = 0.01
PATTERN_REPEATS = 8

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


# NETLIST READER
# Reads the structural Verilog that OpenROAD writes: port and wire declarations, assigns and
# instances with named connections. A bit is named "name" or "name[index]".

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "x" if bits[0] in "xz" else "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction)
        self.ranges = {}         # name -> (msb, lsb)
        self.assigns = []        # (lhs bits, rhs bits)
        self.instances = []      # (type, name, {pin: bits})

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.words[index] if index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and word != expected:
            raise NetlistError(f"expected '{expected}' near '{' '.join(self.words[self.position:self.position + 8])}'")
        self.position += 1
        return word

    def skip_to(self, word):
        while self.take() != word:
            pass

    def number(self):
        return int(self.take())

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        word = self.take()
        if "'" in word:
            return constant_bits(word)
        if word[0].isdigit():
            return constant_bits(f"32'd{word}")
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{word}[{msb}]"]
        return module.bits(word)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.skip_to(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = None
                if self.peek() == "[":
                    self.take("[")
                    msb = self.number()
                    self.take(":")
                    lsb = self.number()
                    self.take("]")
                    width = (msb, lsb)
                while True:
                    name = self.take()
                    if width:
                        module.ranges[name] = width
                    if word != "wire" and word != "tri" and not word.startswith("supply"):
                        module.ports.append((name, word))
                    if self.take() == ";":
                        break
            elif word == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                module.assigns.append((lhs, rhs))
            else:
                cell = word
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        word = self.take()
                        depth += word == "("
                        depth -= word == ")"
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokens(Path(path).read_text()))
        while parser.peek() is not None:
            if parser.peek() == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules


# KIT MODELS
# Pin names and directions of every kit cell, from the kit's Verilog models.

def read_kit_models(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, flags=re.S | re.M):
            pins = [pin.strip() for pin in (match.group(3) or "").split(",") if pin.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]*);", match.group(4), flags=re.M):
                for pin in declaration.group(2).split(","):
                    directions[pin.strip()] = declaration.group(1)
            cells[match.group(1)] = [(pin, directions.get(pin, "input")) for pin in pins]
    return cells


# FLATTENING
# Every bit of every module instance gets a net number. Port bits of a child instance and
# assigns join numbers, so a net number names one electrical net of the flat design.

class Flat:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.modules = modules
        self.top = top
        self.parent = []
        self.constants = {}
        self.leaves = []            # (path, cell, {pin: [net]})
        self.top_bits = {}
        module = modules[top]
        scope = {}
        for name, direction in module.ports:
            self.top_bits[name] = [self.net(scope, bit) for bit in module.bits(name)]
        self.expand(module, "", scope)

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def net(self, scope, bit):
        if bit.startswith("1'b"):
            bit = "const " + bit
            scope = self.constants
        if bit not in scope:
            scope[bit] = len(self.parent)
            self.parent.append(len(self.parent))
        return scope[bit]

    def expand(self, module, path, scope):
        for lhs, rhs in module.assigns:
            if len(lhs) != len(rhs):
                raise NetlistError(f"assign of {len(rhs)} bits to {len(lhs)} bits in {module.name}")
            for left, right in zip(lhs, rhs):
                self.union(self.net(scope, left), self.net(scope, right))
        for cell, name, connections in module.instances:
            instance_path = path + name
            if cell in self.modules:
                child = self.modules[cell]
                child_scope = {}
                for pin, bits in connections.items():
                    if pin not in dict(child.ports):
                        raise NetlistError(f"module {child.name} has no port {pin}")
                    pin_bits = child.bits(pin)
                    if bits and len(bits) != len(pin_bits):
                        raise NetlistError(f"{instance_path}.{pin} connects {len(bits)} bits to {len(pin_bits)}")
                    for outer, inner in zip(bits, pin_bits):
                        self.union(self.net(scope, outer), self.net(child_scope, inner))
                self.expand(child, instance_path + "|", child_scope)
            else:
                pins = {pin: [self.net(scope, bit) for bit in bits] for pin, bits in connections.items()}
                self.leaves.append((instance_path, cell, pins))

    def finish(self):
        self.pins_on = {}
        for index, (path, cell, pins) in enumerate(self.leaves):
            for pin, nets in pins.items():
                for net in nets:
                    self.pins_on.setdefault(self.find(net), []).append((index, pin))
        self.port_of = {}
        for name, nets in self.top_bits.items():
            for bit, net in enumerate(reversed(nets)):
                self.port_of.setdefault(self.find(net), []).append((name, bit))


# CHAIN TRACING

def follow(flat, start, parity):
    """Scan inputs and scan_out bits reached from a net through buffers and inverters."""
    reached = []
    pending = [(flat.find(start), parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, bit in flat.port_of.get(net, []):
            if name == "scan_out":
                reached.append(("port", bit, parity))
        for index, pin in flat.pins_on.get(net, []):
            path, cell, pins = flat.leaves[index]
            if SCAN_FLOP.match(cell) and pin == "SI":
                reached.append(("flop", index, parity))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and pins.get("Y"):
                pending.append((flat.find(pins["Y"][0]), parity ^ bool(INVERTER.match(cell))))
    return reached


def clock_port(flat, drivers, net):
    for _ in range(64):
        net = flat.find(net)
        ports = [name for name, bit in flat.port_of.get(net, []) if name != "scan_out"]
        if ports:
            return ports[0]
        if net not in drivers:
            return None
        index, pin = drivers[net]
        path, cell, pins = flat.leaves[index]
        if (BUFFER.match(cell) or INVERTER.match(cell)) and pins.get("A"):
            net = pins["A"][0]
        elif CLOCK_GATE.match(cell) and pins.get("CLK"):
            net = pins["CLK"][0]
        else:
            return None
    return None


def trace(flat, kit):
    flat.finish()
    drivers = {}
    for index, (path, cell, pins) in enumerate(flat.leaves):
        base = kit_base(cell)
        directions = dict(kit.get(base, []))
        for pin, nets in pins.items():
            if directions.get(pin) == "output" or (pin in ("Y", "QN", "GCLK") and base not in kit):
                for net in nets:
                    drivers[flat.find(net)] = (index, pin)

    if "scan_in" not in flat.top_bits or "scan_out" not in flat.top_bits:
        raise NetlistError("the top has no scan_in or no scan_out port")
    chains = []
    problems = []
    used_outputs = {}
    for bit, net in enumerate(reversed(flat.top_bits["scan_in"])):
        flops = []
        on_chain = set()
        parity = 0
        end = None
        while end is None:
            reached = follow(flat, net, parity)
            if len(reached) != 1:
                where = f"after flop {len(flops)} ({flat.leaves[flops[-1]][0]})" if flops else "at the port"
                what = "reaches no scan input or scan_out" if not reached else f"branches to {len(reached)} places"
                problems.append(f"chain scan_in[{bit}] {what} {where}")
                break
            kind, target, parity = reached[0]
            if kind == "port":
                end = target
            elif target in on_chain:
                problems.append(f"chain scan_in[{bit}] loops back to {flat.leaves[target][0]}")
                break
            else:
                flops.append(target)
                on_chain.add(target)
                parity ^= 1
                qn = flat.leaves[target][2].get("QN")
                if not qn:
                    problems.append(f"chain scan_in[{bit}] flop {flat.leaves[target][0]} has no QN net")
                    break
                net = qn[0]
        if end is None:
            continue
        if end in used_outputs:
            problems.append(f"chains scan_in[{used_outputs[end]}] and scan_in[{bit}] both end at scan_out[{end}]")
        used_outputs[end] = bit
        clocks = sorted({clock_port(flat, drivers, flat.leaves[flop][2]["CLK"][0]) or "?" for flop in flops
                         if flat.leaves[flop][2].get("CLK")})
        chains.append({"scan_in": bit, "scan_out": end, "length": len(flops), "parity": parity,
                       "clocks": clocks, "first": flat.leaves[flops[0]][0] if flops else "",
                       "last": flat.leaves[flops[-1]][0] if flops else ""})

    all_flops = sum(1 for path, cell, pins in flat.leaves if SCAN_FLOP.match(cell))
    clock_ports = sorted({clock for chain in chains for clock in chain["clocks"] if clock != "?"})
    return chains, problems, all_flops, clock_ports


def kit_base(cell):
    match = KIT_CELL.match(cell)
    return f"{match.group(1)}_ASAP7_75t_R" if match else cell


# SIMULATION FILES

def chain_streams(chains, width, cycles):
    """Stimulus for every scan_in bit: 0011 repeated, then a one that walks across the chains."""
    order = sorted(chain["scan_in"] for chain in chains)
    streams = {}
    for bit in range(width):
        pattern = [0, 0, 1, 1] * PATTERN_REPEATS
        pattern += [int(order.index(bit) == slot) if bit in order else 0 for slot in range(len(order))]
        pattern += [0, 0, 1, 1] * 2
        streams[bit] = (pattern + [0] * cycles)[:cycles]
    return streams


def pattern_length(chains):
    return 4 * PATTERN_REPEATS + len(chains) + 8


def read_model_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    return names


def write_simulation(build, modules, top, flat, kit, models, chains, clock_ports, netlists):
    width = len(flat.top_bits["scan_in"])
    longest = max([chain["length"] for chain in chains] + [1])
    cycles = longest + pattern_length(chains)
    streams = chain_streams(chains, width, cycles)
    with open(build / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[bit][cycle]) for bit in reversed(range(width))) + "\n")

    # Scan flops are renamed in the simulated copy, whose wrappers put a delay on QN. Zero-delay
    # flop models shift a bit through two flops at once when the second flop's clock passes more
    # buffers or a clock gate.
    used = sorted({cell for path, cell, pins in flat.leaves})
    wrappers = []
    for cell in used:
        base = kit_base(cell)
        if cell in models:
            continue
        if base not in kit:
            raise NetlistError(f"no kit model for {cell}")
        pins = kit[base]
        if SCAN_FLOP.match(cell):
            connections = ", ".join(f".{pin}({'flop_qn' if pin == 'QN' else pin})" for pin, direction in pins)
            wrappers.append(f"module {cell}_delayed ({', '.join(pin for pin, direction in pins)});\n"
                            + "".join(f"  {direction} {pin};\n" for pin, direction in pins)
                            + "  wire flop_qn;\n\n"
                            + f"  {base} kit_cell ({connections});\n"
                            + f"  assign #{FLOP_DELAY_NS} QN = flop_qn;\n\nendmodule\n")
        elif cell != base:
            connections = ", ".join(f".{pin}({pin})" for pin, direction in pins)
            ports = f" ({', '.join(pin for pin, direction in pins)})" if pins else ""
            wrappers.append(f"module {cell}{ports};\n"
                            + "".join(f"  {direction} {pin};\n" for pin, direction in pins)
                            + (f"\n  {base} kit_cell ({connections});\n" if pins else f"\n  {base} kit_cell ();\n")
                            + "\nendmodule\n")
    (build / "cell_wrappers.v").write_text("`timescale 1ns/1ps\n\n" + "\n".join(wrappers))

    flop_type = re.compile(r"^(\s*)(SDFH\w*_ASAP7_75t_(?:R|L|SL))(\s)", flags=re.M)
    simulated = []
    for index, path in enumerate(netlists):
        text = flop_type.sub(r"\1\2_delayed\3", Path(path).read_text())
        target = build / f"netlist_{index}.v"
        target.write_text("`timescale 1ns/1ps\n" + text)
        simulated.append(str(target))

    module = modules[top]
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", "",
             f"  localparam int CYCLES = {cycles};", "",
             "  logic clk = 1'b0;",
             f"  logic [{width - 1}:0] scan_in = '0;",
             f"  wire  [{width - 1}:0] scan_out;",
             f"  logic [{width - 1}:0] stimulus [CYCLES];", ""]
    connections = []
    for name, direction in module.ports:
        size = len(module.bits(name))
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction != "input":
            connections.append(f".{name}()")
        elif name in clock_ports:
            connections.append(f".{name}(clk)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({size}'d0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines += ["",
              "  // Each line holds scan_out after that many rising edges.",
              "  initial begin",
              "    $readmemb(\"stimulus.txt\", stimulus);",
              "    for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
              "      #1 $display(\"OUT %0d %b\", cycle, scan_out);",
              "      if (cycle == CYCLES) break;",
              "      scan_in = stimulus[cycle];",
              "      #1 clk = 1'b1;",
              "      #2 clk = 1'b0;",
              "    end",
              "    $display(\"DONE\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    (build / "scan_flush_tb.sv").write_text("\n".join(lines))
    (build / "sim_files.txt").write_text("\n".join(simulated) + "\n")
    return cycles


# COMPARISON

def compare(build, log):
    setup = json.loads((build / "chains.json").read_text())
    chains, width, cycles = setup["chains"], setup["width"], setup["cycles"]
    streams = chain_streams(chains, width, cycles)
    samples = {}
    finished = False
    for line in Path(log).read_text().splitlines():
        parts = line.split()
        if len(parts) == 3 and parts[0] == "OUT":
            samples[int(parts[1])] = parts[2]
        elif line.strip() == "DONE":
            finished = True
    failed = 0
    passed = 0
    if not finished or len(samples) != cycles + 1:
        print(f"scan_flush: the simulation ended after {len(samples)} of {cycles + 1} samples")
        return 0, len(chains)
    for chain in chains:
        stream = streams[chain["scan_in"]]
        length, parity, out = chain["length"], chain["parity"], chain["scan_out"]
        misses = []
        for edge in range(length, cycles + 1):
            expected = str(stream[edge - length] ^ parity)
            actual = samples[edge][width - 1 - out]
            if actual != expected:
                misses.append((edge, expected, actual))
        name = f"scan_in[{chain['scan_in']}] -> scan_out[{out}]"
        if misses:
            failed += 1
            edge, expected, actual = misses[0]
            print(f"FAIL {name}: {len(misses)} of {cycles + 1 - length} samples wrong, "
                  f"first after edge {edge}: expected {expected}, got {actual}")
        else:
            passed += 1
            print(f"PASS {name}: {cycles + 1 - length} samples")
    return passed, failed


# COMMANDS

def prepare(arguments):
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    modules = read_netlists(arguments.netlist)
    kit = read_kit_models(arguments.kit)
    flat = Flat(modules, arguments.top)
    chains, problems, all_flops, clock_ports = trace(flat, kit)
    if arguments.chains_from:
        reference = json.loads(Path(arguments.chains_from).read_text())
        chains, clock_ports, problems = reference["chains"], reference["clock_ports"], []
        print(f"chains taken from {arguments.chains_from}, not traced here")
    if not clock_ports:
        problems.append("no clock port reaches a chain flop")

    width = len(flat.top_bits["scan_in"])
    report = []
    for chain in chains:
        line = (f"scan_in[{chain['scan_in']}] scan_out[{chain['scan_out']}] {chain['length']} flops, "
                f"{'inverting' if chain['parity'] else 'not inverting'}, clock {' '.join(chain['clocks'])}")
        report.append(line)
        if chain["length"] > MAX_CHAIN:
            problems.append(f"chain scan_in[{chain['scan_in']}] holds {chain['length']} flops, more than {MAX_CHAIN}")
        if chain["length"] == 0:
            problems.append(f"chain scan_in[{chain['scan_in']}] holds no flop")
        if len(chain["clocks"]) > 1:
            problems.append(f"chain scan_in[{chain['scan_in']}] is clocked by {' and '.join(chain['clocks'])}")
    on_chains = sum(chain["length"] for chain in chains)
    report.append(f"{len(chains)} chains of {width} {'taken' if arguments.chains_from else 'traced'}, "
                  f"{on_chains} of {all_flops} scan flops on them, "
                  f"clock ports {' '.join(clock_ports) or 'none'}")
    print("\n".join(report))
    for problem in problems:
        print(f"FAIL {problem}")
    (build / "chains.rpt").write_text("\n".join(report + [f"FAIL {problem}" for problem in problems]) + "\n")

    models = read_model_names(arguments.model or [])
    cycles = write_simulation(build, modules, arguments.top, flat, kit, models, chains, clock_ports,
                              arguments.netlist)
    (build / "chains.json").write_text(json.dumps({"chains": chains, "width": width, "cycles": cycles,
                                                   "clock_ports": clock_ports, "problems": problems}, indent=1))
    print(f"shift of {cycles} cycles")
    print(f"problems: {len(problems)}")
    return 1 if problems else 0


def cut_link(arguments):
    """Copy of a netlist with the scan input of one flop in the middle of the first chain of the
    netlist's own module opened. Chains of a child module, such as a partition's, are left alone."""
    setup = json.loads(Path(arguments.chains).read_text())
    own = [chain for chain in setup["chains"] if chain["first"] and "|" not in chain["first"]]
    if not own:
        raise NetlistError(f"no chain of {arguments.top} starts on one of its own flops")
    chain = min(own, key=lambda chain: chain["scan_in"])
    modules = read_netlists([arguments.netlist])
    kit = read_kit_models(arguments.kit)
    flat = Flat(modules, arguments.top)
    flat.finish()
    net = flat.top_bits["scan_in"][len(flat.top_bits["scan_in"]) - 1 - chain["scan_in"]]
    target = None
    for step in range(chain["length"] // 2 + 1):
        kind, target, parity = follow(flat, net, 0)[0]
        net = flat.leaves[target][2]["QN"][0]
    path = flat.leaves[target][0]
    if "|" in path:
        raise NetlistError("the flop to cut sits in a child module")
    text = Path(arguments.netlist).read_text()
    name = re.escape(path if not path.startswith("\\") else path)
    pattern = re.compile(r"(\s" + name + r"\s*\((?:[^;]*?))\.SI\([^)]*\)", flags=re.S)
    text, count = pattern.subn(r"\1.SI()", text, count=1)
    if count != 1:
        raise NetlistError(f"could not open the scan input of {path}")
    Path(arguments.output).write_text(text)
    print(f"opened the scan input of {path}, flop {chain['length'] // 2 + 1} of chain scan_in[{chain['scan_in']}]")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--kit", action="append", required=True)
    command.add_argument("--model", action="append")
    command.add_argument("--build", required=True)
    command.add_argument("--chains-from")
    command = commands.add_parser("compare")
    command.add_argument("--build", required=True)
    command.add_argument("--log", required=True)
    command = commands.add_parser("cut")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--kit", action="append", required=True)
    command.add_argument("--model", action="append")
    command.add_argument("--chains", required=True)
    command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            return prepare(arguments)
        if arguments.command == "cut":
            return cut_link(arguments)
        passed, failed = compare(Path(arguments.build), arguments.log)
        print(f"chains: {passed} passed, {failed} failed")
        return 1 if failed or not passed else 0
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_flush: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
