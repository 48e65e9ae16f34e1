#!/usr/bin/env python3
import argparse
import re
import textwrap
from collections import defaultdict

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
BUS = re.compile(r"^\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
SEQUENTIAL = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(")
GATING = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
NAME = r"(?:\\\S+|[\w$\[\].]+)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + NAME + r")\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r")?\s*(?:\[\d+\])?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def read_liberty(paths):
    outputs = defaultdict(set)
    sequential = set()
    gating = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = CELL.match(line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = PIN.match(line) or BUS.match(line)
            if match and cell:
                pin = match.group(1)
                continue
            match = DIRECTION.match(line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(re.sub(r"\[.*", "", pin))
            if SEQUENTIAL.match(line) and cell:
                sequential.add(cell)
            if GATING.match(line) and cell:
                gating.add(cell)
    return outputs, sequential, gating


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    ports = set()
    for statement in body.split(";\n"):
        statement = statement.strip() + ";"
        match = PORT.match(statement)
        if match:
            direction, high, low, name = match.groups()
            if direction == "output":
                if high is None:
                    ports.add(name)
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports.add(f"{name}[{index}]")
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
            if net:
                pins[pin] = unescape(net.strip())
        instances[unescape(name)] = (cell, pins)
    return instances, ports


def register_name(instance):
    return re.sub(r"\$.*", "", instance).replace("/", ".")


def matcher(pattern):
    # * is the only wildcard, and a bus's name stands for every bit
    body = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.compile("^" + body + r"(\[\d+\])?$")


def merge(patterns, names, universe, candidates):
    groups = defaultdict(set)
    for pattern in patterns:
        for candidate in candidates(pattern):
            groups[candidate].add(pattern)
    merged = set(patterns)
    for candidate, members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        if len(members) < 2 or not members <= merged:
            continue
        regex = matcher(candidate)
        if {name for name in universe if regex.match(name)} <= names:
            merged -= members
            merged.add(candidate)
    return merged


def compress(names, universe):
    # whole buses first, then the indices of generate blocks, each only where
    # every name that the pattern matches is in the set
    def bus(pattern):
        match = re.search(r"\[\d+\]$", pattern)
        return [pattern[:match.start()]] if match else []

    def block(pattern):
        return [pattern[:match.start()] + "[*]" + pattern[match.end():]
                for match in re.finditer(r"\[\d+\](?=\.)", pattern)]

    patterns = merge(set(names), names, universe, bus)
    while True:
        merged = merge(patterns, names, universe, block)
        if merged == patterns:
            return sorted(patterns)
        patterns = merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--split", default=r"_(inner|outer)$")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    outputs, sequential, gating = read_liberty(arguments.lib)
    instances, ports = read_netlist(arguments.netlist)
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()):
                loads[net].append(name)

    split = re.compile(arguments.split)
    registers = {name for name, (cell, _) in instances.items() if cell in sequential or cell not in outputs}
    universe = {register_name(name) for name in registers if instances[name][0] not in gating} | ports

    def fanout(cells):
        ends = set()
        seen = set()
        queue = list(cells)
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            cell, pins = instances[name]
            for pin in outputs.get(cell, ()):
                net = pins.get(pin)
                if net in ports:
                    ends.add(net)
                for load in loads.get(net, ()):
                    if load in registers:
                        ends.add(load)
                    else:
                        queue.append(load)
        return ends

    # a clock gate whose enable a split cell reaches changes the logic of
    # every register behind it, and is not itself named
    halves = [name for name in instances if split.search(name)]
    ends = fanout(halves)
    gates = {end for end in ends if end in instances and instances[end][0] in gating}
    ends = (ends - gates) | (fanout(gates) - gates)
    reached = {end if end in ports else register_name(end) for end in ends}

    patterns = compress(reached, universe)
    names = ", ".join(f'"{pattern}"' for pattern in patterns)
    lines = textwrap.wrap(names, width=100, break_long_words=False, break_on_hyphens=False)
    with open(arguments.out, "w") as out:
        out.write("[frozen]\nexcept = [" + "\n  ".join(lines) + "]\n")
    print(f"frozen_except: {len(halves)} split halves and {len(gates)} clock gates reach {len(reached)} registers "
          f"and ports, written as {len(patterns)} names")


if __name__ == "__main__":
    main()
