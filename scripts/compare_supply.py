#!/usr/bin/env python3
"""Power grid of a late change against its base layout: compare_supply.py BASE.def LATE.def"""

import argparse
import sys
from collections import Counter

SUPPLY_NAMES = {"VDD", "VSS"}
SUPPLY_USES = {"POWER", "GROUND"}
ROUTE_STATUS = {"ROUTED", "FIXED", "COVER", "SHIELD"}


class DefError(Exception):
    pass


class Tokens:
    def __init__(self, lines, layout):
        self.lines = lines
        self.layout = layout
        self.path = layout.path
        self.pending = []

    @property
    def line_number(self):
        return self.layout.line_number

    def _fill(self):
        while not self.pending:
            line = next(self.lines, None)
            if line is None:
                raise DefError(f"{self.path}: ends inside SPECIALNETS (file cut short?)")
            if "#" in line:
                line = line.split("#", 1)[0]
            self.pending = line.split()[::-1]

    def next(self):
        self._fill()
        return self.pending.pop()

    def peek(self):
        self._fill()
        return self.pending[-1]

    def integer(self):
        word = self.next()
        try:
            return int(word)
        except ValueError:
            raise DefError(f"{self.path}: expected a number, found {word!r} near line {self.line_number}")

    def expect(self, word):
        found = self.next()
        if found != word:
            raise DefError(f"{self.path}: expected {word!r}, found {found!r} near line {self.line_number}")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.via_rules = {}
        self.shapes = Counter()
        self.nets = []
        self.moved = None
        self.line_number = 0


def counted(source, layout):
    for line in source:
        layout.line_number += 1
        yield line


def read_layout(path, move_strap=False):
    layout = Layout(path)
    with open(path, encoding="latin-1") as source:
        lines = counted(source, layout)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout.units = int(line.split()[3])
            elif line.startswith("VIAS "):
                read_via_rules(lines, layout)
            elif line.startswith("SPECIALNETS "):
                if layout.units is None:
                    raise DefError(f"{path}: no UNITS line ahead of SPECIALNETS")
                declared = int(line.split()[1])
                read_special_nets(Tokens(lines, layout), layout, move_strap)
                if len(layout.nets) != declared:
                    raise DefError(f"{path}: SPECIALNETS declares {declared} nets, {len(layout.nets)} read")
                break
        else:
            raise DefError(f"{path}: no SPECIALNETS section")
    if not layout.shapes:
        raise DefError(f"{path}: no supply shapes (nets {', '.join(layout.nets) or 'none'})")
    if move_strap and layout.moved is None:
        raise DefError(f"{path}: no strap to move")
    return layout


def read_via_rules(lines, layout):
    statement = []
    for line in lines:
        if line.startswith("END VIAS"):
            return
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            if statement[0] != "-":
                raise DefError(f"{layout.path}: cannot parse via rule {' '.join(statement[:4])}")
            layout.via_rules[statement[1]] = tuple(statement[2:-1])
            statement = []
    raise DefError(f"{layout.path}: ends inside VIAS")


def read_special_nets(tokens, layout, move_strap):
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect("SPECIALNETS")
            return
        if word != "-":
            raise DefError(f"{layout.path}: expected a net near line {tokens.line_number}, found {word!r}")
        read_net(tokens, layout, move_strap)


def read_net(tokens, layout, move_strap):
    name = tokens.next()
    layout.nets.append(name)
    shapes = []

    # connections
    while tokens.peek() == "(":
        while tokens.next() != ")":
            pass

    # options and routes
    use = None
    while True:
        word = tokens.next()
        if word == ";":
            break
        if word != "+":
            raise DefError(f"{layout.path}: unexpected {word!r} in net {name} near line {tokens.line_number}")
        option = tokens.next()
        if option in ROUTE_STATUS:
            if option == "SHIELD":
                tokens.next()
            read_route(tokens, layout, name, shapes, move_strap)
        elif option == "USE":
            use = tokens.next()
        elif option in ("RECT", "POLYGON", "VIA"):
            read_figure(tokens, layout, name, option, shapes)
        elif option in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY"):
            while tokens.peek() not in ("+", ";"):
                tokens.next()
        else:
            raise DefError(f"{layout.path}: unknown option + {option} in net {name} near line {tokens.line_number}")

    if name in SUPPLY_NAMES or use in SUPPLY_USES:
        layout.shapes.update(shapes)


def read_point(tokens, previous):
    tokens.expect("(")
    values = []
    while (word := tokens.next()) != ")":
        values.append(word)
    if len(values) not in (2, 3):
        raise DefError(f"{tokens.path}: bad point ( {' '.join(values)} ) near line {tokens.line_number}")
    try:
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
    except ValueError:
        raise DefError(f"{tokens.path}: bad point ( {' '.join(values)} ) near line {tokens.line_number}")
    return (x, y)


def read_route(tokens, layout, net, shapes, move_strap):
    while True:
        layer = tokens.next()
        width = tokens.integer()
        shape = ""
        settings = []

        # wire settings
        while tokens.peek() == "+":
            tokens.next()
            setting = tokens.peek()
            if setting == "SHAPE":
                tokens.next()
                shape = tokens.next()
            elif setting in ("STYLE", "MASK"):
                tokens.next()
                settings.append(f"{setting} {tokens.next()}")
            else:
                # this "+" opens the next net option, so it goes back for read_net
                tokens.pending.append("+")
                return

        # points and vias
        points = []
        vias = 0
        while True:
            word = tokens.peek()
            if word == "(":
                points.append(read_point(tokens, points[-1] if points else (0, 0)))
            elif word == "MASK":
                tokens.next()
                tokens.next()
            elif word in ("NEW", "+", ";"):
                break
            else:
                if not points:
                    raise DefError(f"{layout.path}: via {word} before any point near line {tokens.line_number}")
                via = tokens.next()
                array = ()
                if tokens.peek() == "DO":
                    array = tuple(tokens.next() for _ in range(7))
                shapes.append(("via", net, via, shape, points[-1], array))
                vias += 1

        # The demonstration moves the first two-point strap by a micron, west or south.
        if move_strap and layout.moved is None and shape == "STRIPE" and len(points) == 2:
            (x1, y1), (x2, y2) = points
            step = layout.units
            points = [(x1 - step, y1), (x2 - step, y2)] if x1 == x2 else [(x1, y1 - step), (x2, y2 - step)]
            layout.moved = (net, layer, (x1, y1), (x2, y2), points)

        settings = tuple(settings)
        if len(points) == 1 and not vias:
            shapes.append(("wire", net, layer, width, shape, settings, points[0], points[0]))
        for start, end in zip(points, points[1:]):
            shapes.append(("wire", net, layer, width, shape, settings, min(start, end), max(start, end)))

        if tokens.peek() != "NEW":
            return
        tokens.next()


def read_figure(tokens, layout, net, figure, shapes):
    if figure == "VIA":
        via = tokens.next()
        orient = tokens.next() if tokens.peek() != "(" else "N"
        points = []
        while tokens.peek() == "(":
            points.append(read_point(tokens, points[-1] if points else (0, 0)))
        shapes.extend(("via", net, via, orient, point, ()) for point in points)
        return
    layer = tokens.next()
    settings = []
    while tokens.peek() == "+":
        tokens.next()
        setting = tokens.peek()
        if setting not in ("SHAPE", "MASK", "DESIGNRULEWIDTH"):
            tokens.pending.append("+")
            break
        tokens.next()
        settings.append(f"{setting} {tokens.next()}")
    points = []
    while tokens.peek() == "(":
        points.append(read_point(tokens, points[-1] if points else (0, 0)))
    if figure == "RECT":
        if len(points) != 2:
            raise DefError(f"{layout.path}: RECT without two corners in net {net} near line {tokens.line_number}")
        (x1, y1), (x2, y2) = points
        points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
    shapes.append((figure.lower(), net, layer, " ".join(settings), tuple(points)))


def group_of(item):
    if item[0] == "via":
        return f"via {item[2]}"
    return f"{item[0]} {item[2]}"


def at(point, units):
    return f"({point[0] / units:.3f} {point[1] / units:.3f})"


def describe(item, units):
    kind, net = item[0], item[1]
    if kind == "wire":
        _, _, layer, width, shape, settings, start, end = item
        words = [net, layer, shape or "wire", f"width {width / units:.3f}", *settings, at(start, units), at(end, units)]
    elif kind == "via":
        _, _, via, shape, point, array = item
        words = [net, "via", via, shape, "at", at(point, units), *array]
    else:
        _, _, layer, settings, points = item
        words = [net, kind, layer, settings, *(at(point, units) for point in points)]
    return " ".join(word for word in words if word)


def compare(base, late, show):
    failures = []
    if base.units != late.units:
        raise DefError(f"database units differ: {base.units} and {late.units} per micron")

    # shapes by layer and via
    only_base = base.shapes - late.shapes
    only_late = late.shapes - base.shapes
    groups = sorted({group_of(item) for item in set(base.shapes) | set(late.shapes)},
                    key=lambda group: (group.startswith("via"), group))
    count_base = Counter()
    count_late = Counter()
    differ_base = Counter()
    differ_late = Counter()
    for counts, shapes in ((count_base, base.shapes), (count_late, late.shapes),
                           (differ_base, only_base), (differ_late, only_late)):
        for item, number in shapes.items():
            counts[group_of(item)] += number

    width = max(len(group) for group in groups)
    print(f"{'shapes':<{width}}  {'base':>8}  {'late':>8}  {'only base':>9}  {'only late':>9}")
    for group in groups:
        equal = differ_base[group] == 0 and differ_late[group] == 0
        print(f"{group:<{width}}  {count_base[group]:>8}  {count_late[group]:>8}  "
              f"{differ_base[group]:>9}  {differ_late[group]:>9}  {'equal' if equal else 'DIFFERENT'}")
    if only_base or only_late:
        failures.append(f"{sum(only_base.values())} shapes only in the base and "
                        f"{sum(only_late.values())} only in the late change")

    # via rules that both grids use
    def vias_of(layout):
        return {item[2] for item in layout.shapes if item[0] == "via"}

    shared = vias_of(base) & vias_of(late)
    changed_rules = sorted(via for via in shared if base.via_rules.get(via) != late.via_rules.get(via))
    print(f"vias used by both grids: {len(shared)}, {len(shared & set(base.via_rules))} of them defined in the DEF, "
          f"{len(changed_rules)} defined differently")
    if changed_rules:
        failures.append(f"via rules differ: {', '.join(changed_rules[:5])}")

    # a few differing shapes
    if only_base or only_late:
        print("first differing shapes (coordinates in um):")
        for label, shapes in (("only in base", only_base), ("only in late", only_late)):
            for item in sorted(shapes)[:show]:
                print(f"  {label}: {describe(item, base.units)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the VDD and VSS special nets of two DEF files.")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("late", help="DEF of the late change")
    parser.add_argument("--show", type=int, default=5, help="differing shapes to list from each side (5)")
    parser.add_argument("--demo-moved-strap", action="store_true",
                        help="move one strap of LATE by a micron while reading it, which must fail")
    arguments = parser.parse_args()

    try:
        base = read_layout(arguments.base)
        late = read_layout(arguments.late, arguments.demo_moved_strap)
        print(f"base {arguments.base}: nets {' '.join(base.nets)}")
        print(f"late {arguments.late}: nets {' '.join(late.nets)}")
        if late.moved:
            net, layer, start, end, moved = late.moved
            print(f"demonstration: {net} {layer} strap {at(start, late.units)} {at(end, late.units)} "
                  f"moved to {at(moved[0], late.units)} {at(moved[1], late.units)}")
        failures = compare(base, late, arguments.show)
    except (DefError, OSError, ValueError) as error:
        print(f"compare_supply: {error}", file=sys.stderr)
        return 1

    if failures:
        for failure in failures:
            print(f"supply grid differs: {failure}")
        return 1
    print("supply grid equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
