#!/usr/bin/env python3
"""Target netlist for a functional change on a routed layout.

Takes the synthesized netlist of the changed RTL and gives it the layout's scan: every register
becomes the layout's own scan flop under its name, with the same chain order and scan outputs,
and each new register joins the chain of the named register next to it. The router then changes
the layout until its registers and ports get the signals of this netlist.

    eco_netlist.py CHANGED.v LAYOUT.v OUT.v [NEW_REGISTER=NEIGHBOUR ...]

NEW_REGISTER and NEIGHBOUR may hold * (the same text in both), for a register of every lane.
"""

import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SYNTH_FLOP = re.compile(r"^(  (DFFHQNx\d_ASAP7_75t_\w+) (\\\S+|\S+)\s+\()(.*?)(\n  \);)", re.S | re.M)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SKIP = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}


def plain(name):
    return name.lstrip("\\").strip()


def read_layout(path):
    cells = {}
    with open(path) as source:
        text = source.read()
    for statement in text.split(";"):
        found = STATEMENT.match(statement)
        if found and found.group(1) not in SKIP:
            cells[plain(found.group(2))] = (found.group(1), dict(PIN.findall(found.group(3))))
    return cells


def scan_order(cells):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith("rd_out"):
                drivers[net] = name

    # through buffers and inverter pairs back to a scan flop or a scan input port
    def origin(net):
        inverted = False
        while net in drivers:
            name = drivers[net]
            cell, pins = cells[name]
            if cell.startswith("SDFH"):
                break
            if cell.startswith(("INV", "CKINV")):
                inverted = not inverted
            elif not cell.startswith(("BUF", "HB")):
                sys.exit(f"scan path through {name} ({cell})")
            net = pins["A"]
        else:
            name = net
            if not net.startswith("scan_in["):
                sys.exit(f"scan path from {net}, which is no scan input")
        if inverted:
            sys.exit(f"scan path from {name} through an odd number of inverters")
        return name

    previous = {}
    kinds = {}
    for name, (cell, pins) in cells.items():
        if cell.startswith("SDFH"):
            previous[name] = origin(pins["SI"])
            kinds[name] = cell
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if net.startswith("scan_out[") and pin in OUTPUTS:
                previous[net] = origin(pins["A"]) if "A" in pins else sys.exit(f"scan output {net} on {name}")
    return previous, kinds


def main():
    changed_path, layout_path, out_path = sys.argv[1:4]
    placements = [argument.split("=", 1) for argument in sys.argv[4:]]
    previous, kinds = scan_order(read_layout(layout_path))
    with open(changed_path) as source:
        text = source.read()

    flops = {plain(found.group(3)): found for found in SYNTH_FLOP.finditer(text)}
    outputs = {}
    extra_wires = []
    for name, found in flops.items():
        pins = dict(PIN.findall(found.group(4)))
        if "QN" not in pins:
            pins["QN"] = "eco_qn_" + re.sub(r"\W", "_", name)
            extra_wires.append(pins["QN"])
        outputs[name] = pins["QN"]

    # new registers go into the chain right behind their neighbour
    new = sorted(name for name in flops if name not in kinds)
    for name in new:
        for register, neighbour in placements:
            found = re.fullmatch(re.escape(register).replace(r"\*", "(.*)"), name)
            if found:
                neighbour = neighbour.replace("*", found.group(1) if found.groups() else "", 1)
                break
        else:
            sys.exit(f"no neighbour given for the new register {name}")
        if neighbour not in kinds:
            sys.exit(f"neighbour {neighbour} of {name} is no scan flop of the layout")
        follower = [key for key, value in previous.items() if value == neighbour]
        previous[name] = neighbour
        for key in follower:
            previous[key] = name
        kinds[name] = kinds[neighbour].replace("x2", "x1").replace("x3", "x1")
    missing = [name for name in kinds if name not in flops]
    if missing:
        sys.exit(f"{len(missing)} scan flops of the layout are not in the netlist, such as {missing[0]}")

    def scan_net(source):
        return source if source.startswith("scan_in[") else outputs[source]

    def rewrite(found):
        name = plain(found.group(3))
        pins = found.group(4)
        if "QN" not in dict(PIN.findall(pins)):
            pins = pins + f",\n    .QN({outputs[name]})"
        pins = pins + f",\n    .SE(scan_en),\n    .SI({scan_net(previous[name])})"
        return f"  {kinds[name]} {found.group(3)} ({pins}{found.group(5)}"

    text = SYNTH_FLOP.sub(rewrite, text)

    # scan outputs from the chain ends in place of the tie cells
    for port, source in previous.items():
        if port.startswith("scan_out["):
            pattern = re.compile(r"(\.Y\(" + re.escape(port) + r"\),\s*\.A\()([^()]*)(\))")
            if not pattern.search(text):
                sys.exit(f"no buffer drives {port}")
            text = pattern.sub(lambda found: found.group(1) + outputs[source] + found.group(3), text)

    if extra_wires:
        declarations = "".join(f"  wire {wire};\n" for wire in extra_wires)
        text = text.replace("\n  wire ", "\n" + declarations + "  wire ", 1)
    with open(out_path, "w") as target:
        target.write(text)
    print(f"{len(kinds)} scan flops, {len(new)} new: " + ", ".join(f"{name} behind {previous[name]}" for name in new))


if __name__ == "__main__":
    main()
