#!/usr/bin/env python3
"""PHY black box facing the block's south edge: phy_blackbox.py LAYOUT.def PHY.lef PHY.v"""
import argparse
import re
import sys

MACRO = "kazbek_ed_phy"
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
REVERSED = {"INPUT": "OUTPUT", "OUTPUT": "INPUT", "INOUT": "INOUT"}

# DEF orientations as (x, y) maps, OpenDB's convention
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class LayoutError(Exception):
    pass


def place_box(box, origin, orientation):
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs = sorted(x + origin[0] for x, _ in corners)
    ys = sorted(y + origin[1] for _, y in corners)
    return xs[0], ys[0], xs[1], ys[1]


def parse_pin(entry):
    """Name, direction and placed (layer, box) shapes of one PINS entry"""
    name = re.match(r"-\s+(\S+)", entry).group(1)
    if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry) or re.search(r"\+\s+SPECIAL", entry):
        return None
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
    if not direction:
        raise LayoutError(f"pin {name} has no direction")

    # one port, or several after + PORT, each with its shapes then its placement
    ports = re.split(r"\+\s+PORT\b", entry)
    ports = ports[1:] if len(ports) > 1 else ports
    shapes = []
    for port in ports:
        if re.search(r"\+\s+(POLYGON|VIA)\b", port):
            raise LayoutError(f"pin {name} has a polygon or via shape, which this script does not read")
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if not place or not layers or place.group(3) not in ORIENTATIONS:
            raise LayoutError(f"pin {name} is not placed or has no layer shape")
        origin = (int(place.group(1)), int(place.group(2)))
        for layer, *box in layers:
            shapes.append((layer, place_box([int(value) for value in box], origin, place.group(3))))
    return name, direction.group(1), shapes


def read_layout(path):
    units = None
    die = None
    pins = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(words[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("PINS"):
                break
        else:
            raise LayoutError("no PINS section")
        if units is None or die is None:
            raise LayoutError("no UNITS or DIEAREA ahead of the pins")

        entry = ""
        for line in layout:
            if line.startswith("END PINS"):
                break
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            pin = parse_pin(entry.strip())
            if pin:
                pins.append(pin)
            entry = ""
        else:
            raise LayoutError("PINS section does not end")
    return units, die, pins


def south_pins(die, pins):
    """Pins with a shape on the south edge, west to east, each as (name, direction, layer, box)"""
    edge = []
    for name, direction, shapes in pins:
        on_edge = [(layer, box) for layer, box in shapes if box[1] == die[1]]
        if len(on_edge) > 1:
            raise LayoutError(f"pin {name} has {len(on_edge)} shapes on the south edge")
        if on_edge:
            edge.append((name, direction, *on_edge[0]))
    if not edge:
        raise LayoutError("no pins on the south edge")
    return sorted(edge, key=lambda pin: (pin[3][0] + pin[3][2], pin[0]))


def buses(edge, pins):
    """Ports of the edge pins, the block's inputs first, each as (name, direction, width or None)"""
    directions = {name: direction for name, direction, _ in pins}
    ports = {}
    for name, direction, _, _ in edge:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        port = ports.setdefault(base, {"direction": direction, "bits": []})
        if port["direction"] != direction:
            raise LayoutError(f"bus {base} mixes directions")
        port["bits"].append(bit)

    result = []
    order = sorted(ports, key=lambda base: ports[base]["direction"] != "INPUT")
    for base in order:
        port = ports[base]
        bits = port["bits"]
        if bits == [None]:
            result.append((base, port["direction"], None))
            continue
        if None in bits or sorted(bits) != list(range(len(bits))):
            raise LayoutError(f"bus {base} has bits missing from the south edge")
        elsewhere = [name for name in directions if re.fullmatch(re.escape(base) + r"\[\d+\]", name)]
        if len(elsewhere) != len(bits):
            raise LayoutError(f"bus {base} has {len(elsewhere) - len(bits)} bits off the south edge")
        result.append((base, port["direction"], len(bits)))
    return result


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def write_lef(path, source, units, die, edge, height_dbu):
    width = die[2] - die[0]
    um = lambda value: microns(value, units)
    lines = [
        f"# Generated by scripts/phy_blackbox.py from {source}",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"  DATABASE MICRONS {units} ;",
        "END UNITS",
        "",
        f"MACRO {MACRO}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {MACRO} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(width)} BY {um(height_dbu)} ;",
    ]

    # each pin mirrors its block pin about the shared edge
    for name, direction, layer, box in edge:
        depth = box[3] - box[1]
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {REVERSED[direction]} ;",
            "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {um(box[0] - die[0])} {um(height_dbu - depth)} {um(box[2] - die[0])} {um(height_dbu)} ;",
            "    END",
            f"  END {name}",
        ]

    # whole outline on every layer, pins included, as in the block's own abstract
    lines.append("  OBS")
    for layer in OBSTRUCTED_LAYERS:
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {um(width)} {um(height_dbu)} ;"]
    lines += ["  END", f"END {MACRO}", "", "END LIBRARY", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_verilog(path, source, ports):
    declarations = []
    for name, direction, width in ports:
        kind = REVERSED[direction].lower()
        declarations.append(f"  {kind} [{width - 1}:0] {name}" if width else f"  {kind} {name}")
    with open(path, "w") as out:
        out.write(f"// Generated by scripts/phy_blackbox.py from {source}\n")
        out.write(f"module {MACRO} (\n" + ",\n".join(declarations) + "\n);\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF of kazbek_ed")
    parser.add_argument("lef", help="abstract of the PHY to write")
    parser.add_argument("verilog", help="port list of the PHY to write")
    # 80 rows and one M8 and M9 strap pitch, so rows and straps stay in step across the stack
    parser.add_argument("--height", type=float, default=21.6, help="PHY height in um")
    args = parser.parse_args()

    try:
        units, die, pins = read_layout(args.layout)
        edge = south_pins(die, pins)
        ports = buses(edge, pins)
    except (OSError, LayoutError) as error:
        sys.exit(f"phy_blackbox: {args.layout}: {error}")
    height_dbu = round(args.height * units)
    if height_dbu <= max(box[3] - box[1] for _, _, _, box in edge):
        sys.exit("phy_blackbox: the PHY is not taller than its pins")

    write_lef(args.lef, args.layout, units, die, edge, height_dbu)
    write_verilog(args.verilog, args.layout, ports)
    widths = ", ".join(f"{name}[{width - 1}:0]" if width else name for name, _, width in ports)
    print(f"{len(edge)} PHY pins facing the south edge of {microns(die[2] - die[0], units)} um: {widths}")


if __name__ == "__main__":
    main()
