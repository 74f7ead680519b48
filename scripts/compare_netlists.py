#!/usr/bin/env python3
"""Cells of one flat gate netlist that another has no match for.

A cell matches when its function and the cones behind its inputs are the same, traced back to
registers, macros and ports by name. Drive strength and threshold flavour are left out of the
match and counted apart, as a resize.

    compare_netlists.py BASE.v CHANGED.v [REGISTER_PATTERN ...]

With register patterns (* is a wildcard), the cells of their input cones in CHANGED.v are
counted too, with those that BASE.v has no match for: what a hand-made patch of those cones adds.
"""

import fnmatch
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|HA|FA|MAJ)")
FLAVOUR = re.compile(r"(x\d+f?|xp\d+)?_ASAP7_75t_(L|R|SL)$")


def function_of(cell):
    return FLAVOUR.sub("", cell)


def is_anchor(cell):
    return cell.startswith(("DFF", "SDF", "ICG", "fakeram", "DHL", "DLL"))


def read_netlist(path):
    cells = {}
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            found = INSTANCE.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire"):
                continue
            cell, name = found.groups()
            text = ""
            for more in lines:
                text += more
                if more.strip().startswith(");"):
                    break
            cells[name.lstrip("\\").strip()] = (cell, dict(PIN.findall(text)))
    return cells


def signatures(cells):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = (name, pin)

    memo = {}

    # buffers are looked through, since sizing and fanout repair place them freely
    def net_signature(net):
        if net not in drivers:
            return "net:" + net if not net.startswith("_") else "open"
        name, pin = drivers[net]
        cell, pins = cells[name]
        if function_of(cell) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            return net_signature(pins["A"])
        return cell_signature(name) + "/" + pin

    def cell_signature(name):
        if name in memo:
            return memo[name]
        cell, pins = cells[name]
        if is_anchor(cell):
            memo[name] = "reg:" + name
            return memo[name]
        memo[name] = "loop:" + name
        inputs = defaultdict(list)
        function = function_of(cell)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            group = "in" if SYMMETRIC.match(function) else pin.rstrip("0123456789")
            inputs[group].append(net_signature(net))
        parts = [group + "=" + ",".join(sorted(values)) for group, values in sorted(inputs.items())]
        memo[name] = str(hash(function + "(" + ";".join(parts) + ")"))
        return memo[name]

    sys.setrecursionlimit(100000)
    result = {}
    for name, (cell, pins) in cells.items():
        if is_anchor(cell):
            inputs = ",".join(pin + "=" + net_signature(net) for pin, net in sorted(pins.items())
                              if pin not in OUTPUT_PINS and not pin.startswith("rd_out"))
            result[name] = ("reg:" + name, str(hash(inputs)))
        else:
            result[name] = (cell_signature(name), "")
    return result


def input_cone(cells, registers):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = name
    seen = set()
    stack = [net for name in registers for pin, net in cells[name][1].items()
             if pin not in OUTPUT_PINS and pin != "CLK"]
    while stack:
        net = stack.pop()
        driver = drivers.get(net)
        if driver is None or driver in seen or is_anchor(cells[driver][0]):
            continue
        seen.add(driver)
        stack.extend(net for pin, net in cells[driver][1].items() if pin not in OUTPUT_PINS)
    return seen


def main():
    base_path, changed_path = sys.argv[1:3]
    base = read_netlist(base_path)
    changed = read_netlist(changed_path)
    base_signatures = signatures(base)
    changed_signatures = signatures(changed)

    # cells by signature, with their full cell names for the resize count
    base_pool = defaultdict(list)
    for name, (signature, _) in base_signatures.items():
        base_pool[signature].append(base[name][0])
    added = []
    resized = 0
    for name, (signature, _) in sorted(changed_signatures.items()):
        if base_pool[signature]:
            cell = changed[name][0]
            if cell in base_pool[signature]:
                base_pool[signature].remove(cell)
            else:
                base_pool[signature].pop()
                resized += 1
        else:
            added.append(name)
    removed = [cell for pool in base_pool.values() for cell in pool]

    rewired = sorted(name for name, (signature, inputs) in changed_signatures.items()
                     if signature.startswith("reg:") and name in base_signatures
                     and base_signatures[name][1] != inputs)
    new_registers = [name for name in added if is_anchor(changed[name][0])]
    patterns = sys.argv[3:]
    chosen = sorted(name for name, (cell, _) in changed.items()
                    if is_anchor(cell) and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    cone = input_cone(changed, chosen)
    added_set = set(added)

    print(f"base cells {len(base)}")
    print(f"patched cells {len(changed)}")
    print(f"added cells {len(added)} ({len(new_registers)} registers)")
    print(f"removed cells {len(removed)}")
    print(f"resized cells {resized}")
    print(f"registers with a changed input cone {len(rewired)}")
    if patterns:
        print(f"cone registers {len(chosen)}")
        print(f"cone cells {len(cone)}, without a match in the base {len(cone & added_set)}")
    print()
    print("added cells by type")
    for cell, count in Counter(function_of(changed[name][0]) for name in added).most_common():
        print(f"  {count:5d} {cell}")
    print("removed cells by type")
    for cell, count in Counter(function_of(cell) for cell in removed).most_common():
        print(f"  {count:5d} {cell}")
    print("registers with a changed input cone")
    for name in rewired:
        print(f"  {name}")
    print("added registers")
    for name in new_registers:
        print(f"  {name}")
    if patterns:
        print("cone registers")
        for name in chosen:
            print(f"  {name}")


if __name__ == "__main__":
    main()
