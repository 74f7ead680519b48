#!/usr/bin/env python3
"""Flops of a flat synthesized netlist by unit, free-running or behind a clock gate.

usage: unit_flops.py NETLIST [--tsv] [--by-lane]

A flop is free-running when its clock pin traces back through buffers to a clock port, and gated when
the trace ends on a clock gate's output. A unit is the instance path down to two levels below a lane
(g_lane[*].u_lane.u_front.u_counters) or one level below the top (u_fit_engine). Clock gates are
counted in the unit that instantiates them, and only those that clock a flop.
"""

import argparse
import re
import sys
from collections import defaultdict

FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICGx\d+_")
BUFFER_CELL = re.compile(r"^(BUFx|HB\dx)")
NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire)\b")
ASSIGN = re.compile(rf"^assign\s+({NAME}(?:\s*\[\d+\])?)\s*=\s*({NAME}(?:\s*\[\d+\])?)$")
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(?:,|$)")
PIN = re.compile(r"\.\w+\s*\(")
LANE = re.compile(r"^g_lane\[\d+\]$")


class NetlistError(Exception):
    pass


def statements(text):
    """Yield (line, statement) for each ';'-terminated statement of the netlist, comments removed."""
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    start_line = 1
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            # escaped identifier runs to the next white space and may hold ';'
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == "\n":
            line += 1
        if char == ";":
            statement = "".join(current).strip()
            if statement:
                yield start_line, statement
            current = []
            start_line = line
        else:
            if not "".join(current).strip():
                start_line = line
            current.append(char)
        index += 1
    rest = "".join(current).strip()
    if rest:
        yield start_line, rest


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = None
    ports = set()
    instances = []
    aliases = {}
    for line, statement in statements(text):
        words = statement.split()
        if words[0] == "module":
            if module is not None:
                raise NetlistError(f"{path}:{line}: a second module; the netlist must be flat")
            module = re.match(rf"module\s+({NAME})", statement).group(1)
            if words[-1] == "endmodule":
                raise NetlistError(f"{path}:{line}: cannot read the module header")
            continue
        if words[0] == "endmodule":
            if len(words) > 1:
                statement = " ".join(words[1:])
                words = words[1:]
            else:
                continue
        if module is None:
            raise NetlistError(f"{path}:{line}: statement outside a module: {statement[:60]}")
        if DECLARATION.match(statement):
            if words[0] == "input":
                names = re.sub(r"^input\s*(\[[^\]]*\])?", "", statement)
                ports.update(plain(name) for name in names.split(","))
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if match:
            cell, name, body = match.groups()
            pins = {}
            consumed = 0
            for connection in CONNECTION.finditer(body.strip()):
                pins[connection.group(1)] = plain(connection.group(2))
                consumed += 1
            if consumed != len(PIN.findall(body)):
                raise NetlistError(f"{path}:{line}: cannot read the pins of {plain(name)}")
            instances.append((line, cell, plain(name), pins))
            continue
        raise NetlistError(f"{path}:{line}: statement not understood: {statement[:80]}")
    if module is None:
        raise NetlistError(f"{path}: no module")
    return module, ports, instances, aliases


def unit_of(instance, by_lane):
    parts = instance.split("$")[0].split(".")
    unit = []
    levels = 0
    limit = 1
    for part in parts[:-1]:
        if LANE.match(part):
            unit.append(part if by_lane else "g_lane[*]")
            limit = 3
        elif part.startswith("u_"):
            if levels == limit:
                break
            unit.append(part)
            levels += 1
        elif part.startswith("g_"):
            continue
        else:
            break
    return ".".join(unit) if unit else "(top)"


def gate_parent(gate):
    """The instance that holds a clock gate wrapper, as a name of a register in it."""
    parts = gate.split(".")
    for index in range(len(parts) - 1, 0, -1):
        if re.match(r"^g_x\d+$", parts[index]):
            return ".".join(parts[:index - 1] + ["gate"])
    return gate


def count(path, by_lane):
    module, ports, instances, aliases = read_netlist(path)
    drivers = {}
    flops = []
    for line, cell, name, pins in instances:
        if GATE_CELL.match(cell):
            if "GCLK" not in pins:
                raise NetlistError(f"{path}:{line}: clock gate {name} has no GCLK pin")
            drivers[pins["GCLK"]] = ("gate", name, None)
        elif BUFFER_CELL.match(cell):
            if "Y" not in pins or "A" not in pins:
                raise NetlistError(f"{path}:{line}: buffer {name} without A and Y")
            drivers[pins["Y"]] = ("buffer", name, pins["A"])
        if FLOP_CELL.match(cell):
            clock = pins.get("CLK")
            if not clock:
                raise NetlistError(f"{path}:{line}: flop {name} has no clock pin")
            flops.append((line, name, clock))
    if not flops:
        raise NetlistError(f"{path}: no flops in module {module}")

    def trace(net, line, name):
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{path}:{line}: clock of {name} runs in a loop")
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net in drivers:
                kind, driver, source = drivers[net]
                if kind == "gate":
                    return "gated", driver
                net = source
                continue
            if net in ports:
                return "free", net
            raise NetlistError(f"{path}:{line}: clock {net} of {name} comes from neither a port nor a clock gate")

    table = defaultdict(lambda: {"free": 0, "gated": 0, "gates": set(), "clocks": set()})
    for line, name, clock in flops:
        kind, source = trace(clock, line, name)
        row = table[unit_of(name, by_lane)]
        row[kind] += 1
        if kind == "gated":
            table[unit_of(gate_parent(source), by_lane)]["gates"].add(source)
        else:
            row["clocks"].add(source)
    return module, table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--tsv", action="store_true", help="tab-separated rows for scripts")
    parser.add_argument("--by-lane", action="store_true", help="one row per lane instead of g_lane[*]")
    args = parser.parse_args()
    try:
        module, table = count(args.netlist, args.by_lane)
    except (NetlistError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    units = sorted(table)
    free = sum(table[unit]["free"] for unit in units)
    gated = sum(table[unit]["gated"] for unit in units)
    gates = sum(len(table[unit]["gates"]) for unit in units)
    if args.tsv:
        print("unit\tfree\tgated\tgates")
        for unit in units:
            row = table[unit]
            print(f"{unit}\t{row['free']}\t{row['gated']}\t{len(row['gates'])}")
    else:
        width = max(len(unit) for unit in units)
        print(f"{'unit':<{width}}  {'free':>6}  {'gated':>6}  {'gates':>5}")
        for unit in units:
            row = table[unit]
            print(f"{unit:<{width}}  {row['free']:>6}  {row['gated']:>6}  {len(row['gates']):>5}")
    print(f"{module}: {free + gated} flops, {free} free-running, {gated} gated, {gates} clock gates on flops",
          file=sys.stderr if args.tsv else sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
