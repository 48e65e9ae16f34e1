#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIONS = ("input", "output", "inout")

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp(q)?_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")

RESULT = re.compile(r"^scan_shift: chain (\d+) length (\d+) first (-?\d+) mismatches (\d+)$")
DONE = re.compile(r"^scan_shift: done (\d+) chains$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Tokens:
    def __init__(self, text, path):
        self.items = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.items):
            return None
        return self.items[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: text ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: '{expected}' expected, found '{token}' at token {self.position}")
        self.position += 1
        return token


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_range(tokens):
    tokens.take("[")
    msb = int(tokens.take())
    tokens.take(":")
    lsb = int(tokens.take())
    tokens.take("]")
    return msb, lsb


def read_declaration(tokens, module, kind):
    width = (None, None)
    if tokens.peek() == "[":
        width = read_range(tokens)
    while True:
        name = identifier(tokens.take())
        module.widths[name] = width
        if kind in DIRECTIONS:
            module.ports[name] = kind
        if tokens.take() == ";":
            return


def read_expression(tokens, module):
    token = tokens.take()
    if token == "{":
        bits = []
        while True:
            bits.extend(read_expression(tokens, module))
            if tokens.take() == "}":
                return bits
    if "'" in token:
        size, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
        digits = digits.zfill(int(size))[-int(size):]
        return [f"1'b{digit}" for digit in digits]
    name = identifier(token)
    if tokens.peek() == "[":
        tokens.take()
        index = int(tokens.take())
        tokens.take("]")
        return [f"{name}[{index}]"]
    return module.bits(name)


def read_instance(tokens, module, cell):
    name = identifier(tokens.take())
    tokens.take("(")
    pins = {}
    if tokens.peek() == ")":
        tokens.take()
    else:
        while True:
            tokens.take(".")
            pin = identifier(tokens.take())
            tokens.take("(")
            pins[pin] = [] if tokens.peek() == ")" else read_expression(tokens, module)
            tokens.take(")")
            if tokens.take() == ")":
                break
    tokens.take(";")
    module.instances.append((cell, name, pins))


def read_module(tokens):
    module = Module(identifier(tokens.take()))
    if tokens.peek() == "(":
        tokens.take()
        while tokens.peek() != ")":
            token = tokens.take()
            if token in DIRECTIONS:
                continue
            if token != ",":
                module.port_order.append(identifier(token))
        tokens.take(")")
    tokens.take(";")
    while True:
        token = tokens.take()
        if token == "endmodule":
            return module
        if token in DIRECTIONS or token in ("wire", "reg", "tri", "supply0", "supply1"):
            read_declaration(tokens, module, token)
        elif token == "assign":
            left = read_expression(tokens, module)
            tokens.take("=")
            right = read_expression(tokens, module)
            tokens.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
        else:
            read_instance(tokens, module, identifier(token))


def read_netlist(path):
    tokens = Tokens(Path(path).read_text(), path)
    modules = {}
    while tokens.peek() is not None:
        if tokens.take() == "module":
            module = read_module(tokens)
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", re.M)


def read_model_directions(paths):
    directions = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        starts = [(match.start(), match.group(1)) for match in MODEL_MODULE.finditer(text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            pins = {}
            for port in MODEL_PORT.finditer(text, start, end):
                for pin in port.group(3).split(","):
                    pins[pin.strip()] = port.group(1)
            directions[name] = pins
    return directions


class Design:
    def __init__(self, modules, cell_directions):
        self.modules = modules
        self.cell_directions = cell_directions
        self.drivers = {}
        self.lengths = {}
        self.roots = {}

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        if cell in self.modules:
            return self.modules[cell].ports.get(base)
        if cell not in self.cell_directions:
            raise NetlistError(f"no model for cell {cell}")
        return self.cell_directions[cell].get(base)

    def pin_bits(self, cell, pin, nets):
        if cell in self.modules:
            names = self.modules[cell].bits(pin)
            if len(names) != len(nets):
                raise NetlistError(f"{cell}.{pin}: {len(nets)} nets for {len(names)} bits")
            return list(zip(names, nets))
        if len(nets) > 1:
            return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
        return [(pin, net) for net in nets]

    def driver_table(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        table = {}
        for port, kind in module.ports.items():
            if kind == "input":
                for bit in module.bits(port):
                    table[bit] = ("port", bit)
        for left, right in module.assigns:
            table[left] = ("assign", right)
        for cell, instance, pins in module.instances:
            for pin, nets in pins.items():
                for bit, net in self.pin_bits(cell, pin, nets):
                    if self.direction(cell, bit) == "output":
                        table[net] = ("cell", cell, instance, bit, pins)
        self.drivers[name] = table
        return table

    def chain_count(self, name):
        return len(self.modules[name].bits("scan_out"))

    def clock_root(self, name, net):
        key = (name, net)
        if key in self.roots:
            return self.roots[key]
        table = self.driver_table(name)
        start = net
        for _ in range(10_000):
            driver = table.get(net)
            if driver is None:
                raise NetlistError(f"{name}: clock net {net} has no driver")
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, instance, pin, pins = driver
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = single(pins, "A", name, instance)
            elif CLOCK_GATE.match(cell):
                net = single(pins, "CLK", name, instance)
            else:
                raise NetlistError(f"{name}: clock net {start} passes {cell} {instance}")
        else:
            raise NetlistError(f"{name}: clock net {start} has no root")
        self.roots[key] = driver[1]
        return driver[1]

    def trace(self, name, chain):
        key = (name, chain)
        if key in self.lengths:
            return self.lengths[key]
        table = self.driver_table(name)
        net = f"scan_out[{chain}]"
        length = 0
        inverted = 0
        own = []
        clocks = set()
        for _ in range(1_000_000):
            driver = table.get(net)
            if driver is None:
                raise NetlistError(f"{name} chain {chain}: net {net} has no driver")
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    raise NetlistError(f"{name} chain {chain}: reaches input {driver[1]}")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, instance, pin, pins = driver
            if SCAN_FLOP.match(cell) and pin == "Q":
                length += 1
                own.append(instance)
                clocks.add(self.clock_root(name, single(pins, "CLK", name, instance)))
                net = single(pins, "SCD", name, instance)
            elif BUFFER.match(cell):
                net = single(pins, "A", name, instance)
            elif INVERTER.match(cell):
                inverted ^= 1
                net = single(pins, "A", name, instance)
            elif cell in self.modules and pin.startswith("scan_out["):
                inner = int(pin[len("scan_out["):-1])
                inner_length, inner_inverted, _, inner_clocks = self.trace(cell, inner)
                length += inner_length
                inverted ^= inner_inverted
                for port in inner_clocks:
                    clocks.add(self.clock_root(name, single(pins, port, name, instance)))
                bits = dict(self.pin_bits(cell, "scan_in", pins["scan_in"]))
                net = bits[f"scan_in[{inner}]"]
            else:
                raise NetlistError(f"{name} chain {chain}: passes {cell} {instance} pin {pin}")
        else:
            raise NetlistError(f"{name} chain {chain}: no end found")
        self.lengths[key] = (length, inverted, own, clocks)
        return self.lengths[key]

    def scan_flops(self, name):
        return [instance for cell, instance, _ in self.modules[name].instances if SCAN_FLOP.match(cell)]


def single(pins, pin, name, instance):
    nets = pins.get(pin)
    if not nets or len(nets) != 1:
        raise NetlistError(f"{name}: {instance} has no single net on {pin}")
    return nets[0]


def dut_wrapper(module, chains):
    lines = [
        "module scan_dut (",
        "  input  logic clk,",
        "  input  logic scan_en,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_dut (",
    ]
    connections = []
    for port in module.port_order:
        kind = module.ports[port]
        if port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif kind != "input":
            connections.append(f"    .{port} ()")
        elif port.startswith("clk"):
            connections.append(f"    .{port} (clk)")
        elif port.startswith("rst"):
            connections.append(f"    .{port} ('1)")
        else:
            connections.append(f"    .{port} ('0)")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


def trace_command(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(read_netlist(path))
    if arguments.top not in modules:
        raise NetlistError(f"top {arguments.top} is in none of the netlists")
    top = modules[arguments.top]
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in top.ports:
            raise NetlistError(f"{arguments.top} has no port {port}")

    design = Design(modules, read_model_directions(arguments.models))
    chains = design.chain_count(arguments.top)
    results = [design.trace(arguments.top, chain) for chain in range(chains)]

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths = ", ".join(str(length) for length, _, _, _ in results)
    inversions = ", ".join(str(inverted) for _, inverted, _, _ in results)
    (out / "chains.svh").write_text(
        f"localparam int CHAINS = {chains};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")
    (out / "scan_dut.sv").write_text(dut_wrapper(top, chains))

    report = [f"{arguments.top}: {' '.join(arguments.netlist)}", f"{'chain':>5} {'flops':>6} {'own':>6} {'inverted':>8}  clock"]
    misses = 0
    for chain, (length, inverted, own, clocks) in enumerate(results):
        mixed = len(clocks) != 1
        misses += mixed
        report.append(f"{chain:>5} {length:>6} {len(own):>6} {inverted:>8}  {' '.join(sorted(clocks))}{'  MISS one clock a chain' if mixed else ''}")
    for name in modules:
        if name != arguments.top and not any(cell == name for cell, _, _ in top.instances):
            continue
        chained = set()
        for chain in range(design.chain_count(name)):
            chained.update(design.trace(name, chain)[2])
        flops = design.scan_flops(name)
        outside = [flop for flop in flops if flop not in chained]
        report.append(f"{name}: {len(flops)} scan flops, {len(chained)} on chains, {len(outside)} outside")
        for flop in outside[:20]:
            report.append(f"  outside: {flop}")
        misses += bool(outside)
    (out / "chains.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if misses else 0


def judge_command(arguments):
    header = Path(arguments.out, "chains.svh").read_text()
    lengths = [int(value) for value in re.search(r"LENGTH \[CHAINS\] = '\{([^}]*)\}", header).group(1).split(",")]
    found = {}
    done = None
    problems = []
    for line in Path(arguments.log).read_text().splitlines():
        line = line.strip()
        if not line.startswith("scan_shift:"):
            continue
        match = RESULT.match(line)
        if match:
            chain, length, first, mismatches = (int(value) for value in match.groups())
            if chain in found:
                problems.append(f"chain {chain} reported twice")
            found[chain] = (length, first, mismatches)
            continue
        match = DONE.match(line)
        if match:
            done = int(match.group(1))
            continue
        problems.append(f"unparsed line: {line}")
    if done != len(lengths):
        problems.append(f"simulation did not finish all {len(lengths)} chains")
    for chain in sorted(set(found) - set(range(len(lengths)))):
        problems.append(f"chain {chain} is not in the netlist")

    rows = [f"{'chain':>5} {'flops':>6} {'first out':>9} {'mismatches':>10}  result"]
    misses = 0
    for chain, expected in enumerate(lengths):
        if chain not in found:
            rows.append(f"{chain:>5} {expected:>6} {'-':>9} {'-':>10}  MISS not simulated")
            misses += 1
            continue
        length, first, mismatches = found[chain]
        passed = length == expected and first == expected and mismatches == 0
        misses += not passed
        rows.append(f"{chain:>5} {expected:>6} {first:>9} {mismatches:>10}  {'ok' if passed else 'MISS'}")
    rows += problems
    misses += len(problems)
    rows.append(f"{arguments.level}: " + (f"FAIL {misses} misses" if misses else f"PASS {len(lengths)} chains"))
    Path(arguments.report).write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--models", action="append", required=True)
    trace.add_argument("--out", required=True)
    judge = commands.add_parser("judge")
    judge.add_argument("--level", required=True)
    judge.add_argument("--out", required=True)
    judge.add_argument("--log", required=True)
    judge.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return trace_command(arguments)
        return judge_command(arguments)
    except (NetlistError, OSError, ValueError, KeyError, AttributeError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
