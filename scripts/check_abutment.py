#!/usr/bin/env python3
"""PHY black box abutted below the block: pins, order and port lists of both views"""
import argparse
import os
import re
import subprocess
import sys
from fractions import Fraction

BLOCK = "kazbek_ed"
PHY = "kazbek_ed_phy"
REVERSED = {"INPUT": "OUTPUT", "OUTPUT": "INPUT", "INOUT": "INOUT"}


class ViewError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}" + (f" ({detail})" if detail else ""))


# LEF

def lef_tokens(path):
    with open(path) as lef:
        text = re.sub(r"#[^\n]*", "", lef.read())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def statement(tokens, index, length, path):
    """Tokens of a statement of a known length, which must end there"""
    if tokens[index + length] != ";":
        raise ViewError(f"{path}: {tokens[index]} statement is not closed where expected")
    return tokens[index + 1:index + length], index + length + 1


def read_pin(tokens, index, name, path):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        keyword = tokens[index]
        if keyword in ("DIRECTION", "USE"):
            (pin[keyword.lower()],), index = statement(tokens, index, 2, path)
        elif keyword == "PORT":
            index += 1
            layer = None
            while tokens[index] != "END":
                if tokens[index] == "LAYER":
                    (layer,), index = statement(tokens, index, 2, path)
                elif tokens[index] == "RECT" and layer is not None:
                    if tokens[index + 1] == "MASK":
                        index += 2
                    values, index = statement(tokens, index, 5, path)
                    pin["shapes"].append((layer, tuple(Fraction(value) for value in values)))
                else:
                    raise ViewError(f"{path}: pin {name} has a port statement {tokens[index]} that this check does not read")
            index += 1
        else:
            index = skip_statement(tokens, index)
    if pin["direction"] is None or not pin["shapes"]:
        raise ViewError(f"{path}: pin {name} has no direction or no shape")
    return pin, index + 2


def read_lef(path, macro_name):
    tokens = lef_tokens(path)
    index = 0
    macros = {}
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "MACRO":
            name = tokens[index + 1]
            macro = {"class": None, "size": None, "pins": {}}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "CLASS":
                    macro["class"] = tokens[index + 1]
                    index = skip_statement(tokens, index)
                elif tokens[index] == "SIZE":
                    (width, by, height), index = statement(tokens, index, 4, path)
                    if by != "BY":
                        raise ViewError(f"{path}: SIZE of {name} without BY")
                    macro["size"] = (Fraction(width), Fraction(height))
                elif tokens[index] == "PIN":
                    pin_name = tokens[index + 1]
                    macro["pins"][pin_name], index = read_pin(tokens, index + 2, pin_name, path)
                elif tokens[index] == "OBS":
                    while tokens[index] != "END":
                        index += 1
                    index += 1
                else:
                    index = skip_statement(tokens, index)
            macros[name] = macro
            index += 2
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (tokens[index] == "END" and tokens[index + 1] == keyword):
                index += 1
            index += 2
        elif keyword == "END" and tokens[index + 1] == "LIBRARY":
            break
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            index = skip_statement(tokens, index)
        else:
            raise ViewError(f"{path}: unexpected LEF statement {keyword}")
    if macro_name not in macros:
        raise ViewError(f"{path}: no MACRO {macro_name}")
    macro = macros[macro_name]
    if macro["size"] is None:
        raise ViewError(f"{path}: MACRO {macro_name} has no SIZE")
    return macro


def edge_pins(macro, edge_y, origin_y):
    """Signal pins with one rectangle on the line y = edge_y, moved up by origin_y, as name: (direction, layer, box)"""
    pins = {}
    off_edge = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        on_edge = [(layer, box) for layer, box in pin["shapes"] if box[1] <= edge_y <= box[3]]
        if len(on_edge) != 1:
            off_edge.append(name)
            continue
        layer, box = on_edge[0]
        pins[name] = (pin["direction"], layer, (box[0], box[1] + origin_y, box[2], box[3] + origin_y))
    return pins, off_edge


def west_to_east(pins):
    return sorted(pins, key=lambda name: (pins[name][2][0] + pins[name][2][2], name))


# Verilog port lists

def verilog_statements(path):
    with open(path) as source:
        statement = ""
        for line in source:
            statement += " " + re.sub(r"//.*", "", line)
            while ";" in statement:
                head, statement = statement.split(";", 1)
                yield " ".join(head.replace("/*", " /* ").split())


def declared_bits(declaration, ports):
    match = re.fullmatch(r"(input|output|inout)\s+(?:(?:wire|logic|reg)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s+)?(.+)", declaration)
    if not match:
        return False
    direction, high, low = match.group(1).upper(), match.group(2), match.group(3)
    for name in match.group(4).split(","):
        name = name.strip()
        if not re.fullmatch(r"\w+", name):
            raise ViewError(f"unparsed port declaration: {declaration}")
        ports[name] = (direction, None if high is None else (int(high), int(low)))
    return True


def read_ports(path, module):
    """Ports of one module as bit name: direction, and port: (direction, range)"""
    statements = verilog_statements(path)
    ports = {}
    for statement in statements:
        match = re.fullmatch(r"module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*)\)", statement)
        if not match or match.group(1) != module:
            continue
        header = [item.strip() for item in match.group(2).split(",") if item.strip()]
        if header and re.match(r"(input|output|inout)\b", header[0]):
            # ANSI header, a name without direction takes the one before it
            declaration = None
            for item in header:
                if re.match(r"(input|output|inout)\b", item):
                    declaration = item
                else:
                    declaration = re.sub(r"\S+$", item, declaration)
                declared_bits(declaration, ports)
        else:
            for statement in statements:
                if not declared_bits(statement, ports):
                    break
            missing = [name for name in header if name not in ports]
            if missing:
                raise ViewError(f"{path}: ports without declaration: {', '.join(missing[:5])}")
        break
    if not ports:
        raise ViewError(f"{path}: no module {module} with ports")

    bits = {}
    for name, (direction, span) in ports.items():
        if span is None:
            bits[name] = direction
        else:
            for bit in range(min(span), max(span) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits, ports


# swapped copy

def write_swapped(phy_lef, phy, bad_lef):
    pins, _ = edge_pins(phy, phy["size"][1], 0)
    order = west_to_east(pins)
    first = order[0]
    second = next(name for name in order[1:] if pins[name][1] == pins[first][1] and pins[name][0] == pins[first][0])
    with open(phy_lef) as lef:
        text = lef.read()
    swap = {first: second, second: first}
    pattern = r"^(\s*(?:PIN|END)\s+)(" + "|".join(re.escape(name) for name in swap) + r")\s*$"
    text = re.sub(pattern, lambda match: match.group(1) + swap[match.group(2)], text, flags=re.M)
    with open(bad_lef, "w") as out:
        out.write(text)
    return first, second


# OpenROAD read-back

TOP_SCRIPT = """\
read_lef {tech}
read_lef {block_lef}
read_lef {phy_lef}
set db [ord::get_db]
set phy [$db findMaster {phy}]
set block_master [$db findMaster {block}]
set chip [odb::dbChip_create $db [$db getTech]]
set top [odb::dbBlock_create $chip phy_top]
$top setDefUnits [$db getDbuPerMicron]
$top setDieArea [odb::new_Rect 0 0 [$phy getWidth] [expr {{[$phy getHeight] + [$block_master getHeight]}}]]
set u_phy [odb::dbInst_create $top $phy u_phy]
$u_phy setLocation 0 0
$u_phy setPlacementStatus FIRM
set u_block [odb::dbInst_create $top $block_master u_block]
$u_block setLocation 0 [$phy getHeight]
$u_block setPlacementStatus FIRM
puts "dbu [$db getDbuPerMicron]"
foreach iterm [$u_phy getITerms] {{
  set name [[$iterm getMTerm] getName]
  set other [$u_block findITerm $name]
  if {{$other eq "NULL"}} {{
    continue
  }}
  set net [odb::dbNet_create $top $name]
  $iterm connect $net
  $other connect $net
  foreach iterm_side [list $iterm $other] {{
    set box [$iterm_side getBBox]
    puts "pin [[$iterm_side getInst] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }}
}}
write_def {top_def}
"""


def openroad_placement(args, phy_lef, work):
    script = os.path.join(work, "phy_top.tcl")
    log = os.path.join(work, "phy_top.log")
    with open(script, "w") as out:
        out.write(TOP_SCRIPT.format(tech=args.tech_lef, block_lef=args.block_lef, phy_lef=phy_lef, phy=PHY, block=BLOCK,
                                    top_def=os.path.join(work, "phy_top.def")))
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], stdout=out,
                                stderr=subprocess.STDOUT).returncode
    with open(log) as text:
        lines = text.read().splitlines()
    problems = [line for line in lines if re.match(r"\[(ERROR|WARNING)|Error", line)]
    boxes = {}
    dbu = None
    for line in lines:
        words = line.split()
        if words[:1] == ["dbu"]:
            dbu = int(words[1])
        elif words[:1] == ["pin"]:
            boxes[(words[1], words[2])] = tuple(Fraction(int(value), dbu) for value in words[3:7])
    return status, problems, boxes, log


# checks

def check_views(args, phy_lef, report):
    block = read_lef(args.block_lef, BLOCK)
    phy = read_lef(phy_lef, PHY)
    block_width = block["size"][0]
    phy_width, phy_height = phy["size"]
    report.check("PHY abstract is a block", phy["class"] == "BLOCK", f"CLASS {phy['class']}")
    report.check("outline widths match", block_width == phy_width,
                 f"block {float(block_width)} um, PHY {float(phy_width)} um, PHY height {float(phy_height)} um")

    # block placed on top of the PHY, both at x = 0
    shared_y = phy_height
    block_pins, _ = edge_pins(block, 0, shared_y)
    phy_pins, phy_off_edge = edge_pins(phy, phy_height, 0)
    report.check("every PHY pin on its north edge", not phy_off_edge,
                 f"{len(phy_off_edge)} elsewhere: {' '.join(phy_off_edge[:4])}" if phy_off_edge else f"{len(phy_pins)} pins")
    report.check("south edge of the block has pins", len(block_pins) > 0, f"{len(block_pins)} pins")

    unmatched_block = sorted(set(block_pins) - set(phy_pins))
    unmatched_phy = sorted(set(phy_pins) - set(block_pins))
    report.check("no pin left over", not unmatched_block and not unmatched_phy,
                 f"{len(unmatched_block)} block pins and {len(unmatched_phy)} PHY pins without a partner"
                 + "".join(f", {name}" for name in (unmatched_block + unmatched_phy)[:4]))

    pairs = sorted(set(block_pins) & set(phy_pins))
    faults = {"layer": [], "direction": [], "x": [], "edge": []}
    for name in pairs:
        block_direction, block_layer, block_box = block_pins[name]
        phy_direction, phy_layer, phy_box = phy_pins[name]
        if block_layer != phy_layer:
            faults["layer"].append(f"{name} {block_layer}/{phy_layer}")
        if REVERSED.get(block_direction) != phy_direction:
            faults["direction"].append(f"{name} {block_direction}/{phy_direction}")
        if min(block_box[2], phy_box[2]) <= max(block_box[0], phy_box[0]):
            faults["x"].append(f"{name} at {float(block_box[0])}/{float(phy_box[0])} um")
        if not (block_box[1] == shared_y == phy_box[3]):
            faults["edge"].append(name)
    titles = {"layer": "same layer", "direction": "directions reversed", "x": "x extents overlap",
              "edge": "pins touch at the shared edge"}
    for key, title in titles.items():
        report.check(title, pairs and not faults[key],
                     f"{len(faults[key])} of {len(pairs)} pairs differ: {', '.join(faults[key][:4])}"
                     if faults[key] else f"{len(pairs)} pairs")
    same_width = sum(1 for name in pairs if block_pins[name][2][2] - block_pins[name][2][0]
                     == phy_pins[name][2][2] - phy_pins[name][2][0])
    report.check("same pin widths", same_width == len(pairs), f"{same_width} of {len(pairs)}")

    # the i-th pins from the west must carry the same name, or their connections cross
    block_order = west_to_east(block_pins)
    phy_order = west_to_east(phy_pins)
    crossing = next((index for index, (ours, theirs) in enumerate(zip(block_order, phy_order)) if ours != theirs), None)
    if crossing is not None:
        detail = f"position {crossing}: block {block_order[crossing]}, PHY {phy_order[crossing]}"
    elif len(block_order) != len(phy_order):
        detail = f"{len(block_order)} block pins, {len(phy_order)} PHY pins"
    else:
        detail = f"{len(phy_order)} positions"
    report.check("same order along x, no crossing", crossing is None and len(block_order) == len(phy_order), detail)

    if args.order:
        with open(args.order) as order_file:
            rows = [line.split() for line in order_file if line.strip() and not line.startswith("#")]
        if any(len(row) != 5 for row in rows):
            raise ViewError(f"{args.order}: a line without five fields")
        listed = [(row[2], row[3]) for row in rows]
        ours = [(name, phy_pins[name][1]) for name in phy_order]
        report.check("PHY pins follow the pin order file", listed == ours, f"{len(listed)} lines, {len(ours)} pins")

    # port lists
    block_bits, block_ports = read_ports(args.block_verilog, BLOCK)
    phy_bits, phy_ports = read_ports(args.phy_verilog, PHY)
    phy_lef_bits = {name: pin["direction"] for name, pin in phy["pins"].items()}
    block_lef_bits = {name: pin["direction"] for name, pin in block["pins"].items()
                      if pin["use"] not in ("POWER", "GROUND")}
    report.check("PHY Verilog ports match the PHY LEF pins", phy_bits == phy_lef_bits,
                 f"{len(phy_bits)} port bits, {len(phy_lef_bits)} pins")
    report.check("block Verilog ports match the block LEF pins", block_bits == block_lef_bits,
                 f"{len(block_bits)} port bits, {len(block_lef_bits)} pins")
    mismatched = [name for name, (direction, span) in phy_ports.items()
                  if name not in block_ports or block_ports[name] != (REVERSED[direction], span)]
    report.check("PHY ports face block ports of the same width", phy_ports and not mismatched,
                 f"{len(phy_ports)} ports" + (f", differ: {' '.join(mismatched)}" if mismatched else ""))

    if args.tech_lef:
        status, problems, boxes, log = openroad_placement(args, phy_lef, args.work)
        report.check("OpenROAD reads both abstracts and places them", status == 0 and not problems and boxes,
                     f"{log}: " + (problems[0] if problems else f"exit {status}, {len(boxes) // 2} connected pairs"))
        expected = {("u_block", name): pin[2] for name, pin in block_pins.items() if name in phy_pins}
        expected.update({("u_phy", name): pin[2] for name, pin in phy_pins.items() if name in block_pins})
        disagree = [f"{inst}/{name}" for inst, name in expected if boxes.get((inst, name)) != expected[(inst, name)]]
        report.check("OpenROAD places the pins where this check does", boxes and not disagree,
                     f"{len(disagree)} of {len(expected)} differ" + "".join(f", {pin}" for pin in disagree[:3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--phy-lef", required=True)
    parser.add_argument("--block-verilog", required=True)
    parser.add_argument("--phy-verilog", required=True)
    parser.add_argument("--order", help="pin order file of the south edge")
    parser.add_argument("--tech-lef", help="technology LEF, to read both abstracts back in OpenROAD")
    parser.add_argument("--work", help="folder of the OpenROAD script, log and top DEF")
    parser.add_argument("--swap-demo", metavar="BAD_LEF",
                        help="write the PHY LEF with two pins swapped to BAD_LEF and check that copy instead")
    args = parser.parse_args()
    if args.tech_lef and not args.work:
        parser.error("--tech-lef needs --work")

    report = Report()
    try:
        phy_lef = args.phy_lef
        if args.swap_demo:
            first, second = write_swapped(args.phy_lef, read_lef(args.phy_lef, PHY), args.swap_demo)
            print(f"swap demo: {first} and {second} swapped in {args.swap_demo}")
            phy_lef = args.swap_demo
        if args.work:
            os.makedirs(args.work, exist_ok=True)
        check_views(args, phy_lef, report)
    except (OSError, ViewError, IndexError, ValueError, StopIteration) as error:
        report.check("views read", False, f"{type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
