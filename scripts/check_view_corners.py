#!/usr/bin/env python3
"""Checks that a block's Liberty views, given from the slowest corner to the fastest, are ordered.

A timing view written while several corners are loaded can take the slow corner's clock-to-output into
the fast view, which hides hold misses at the top. Every clock-to-output arc (rising_edge or falling_edge)
and every combinational arc must therefore be present at each corner and strictly faster at each faster
corner, by its largest table value. Exit 0 passes; 1 fails; 2 when a view cannot be read or holds no arc.

    check_view_corners.py SS.lib TT.lib FF.lib
"""
import re
import statistics
import sys

TABLES = ("cell_rise", "cell_fall")


def read_view(path):
    """Maps (pin, related pin, timing type, table) to the table's largest value, in the view's time unit."""
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S)
    found = {}
    pin = None
    depth = 0
    pin_depth = None
    timing = None
    timing_depth = None
    table = None
    table_depth = None
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("?[^;]*?"?)\s*;|values\s*\(((?:[^;])*?)\)\s*;',
                             text):
        if match.group(1):
            depth += 1
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            if kind in ("pin", "bus"):
                pin, pin_depth = argument, depth
            elif kind == "timing" and pin is not None:
                timing, timing_depth = {"type": "combinational", "related": "", "tables": []}, depth
            elif kind in TABLES and timing is not None:
                table, table_depth = kind, depth
        elif match.group(0) == "}":
            if table is not None and depth == table_depth:
                table = None
            elif timing is not None and depth == timing_depth:
                for name, value in timing["tables"]:
                    key = (pin, timing["related"], timing["type"], name)
                    found[key] = max(found.get(key, value), value)
                timing = None
            elif pin is not None and depth == pin_depth:
                pin = None
            depth -= 1
        elif match.group(3):
            if timing is not None and table is None:
                if match.group(3) == "timing_type":
                    timing["type"] = match.group(4).strip('"')
                elif match.group(3) == "related_pin":
                    timing["related"] = match.group(4).strip('"')
        elif match.group(5) is not None and table is not None:
            numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", match.group(5))]
            if not numbers:
                raise ValueError(f"{path}: {table} of pin {pin} has no numbers")
            timing["tables"].append((table, max(numbers)))
    if depth != 0:
        raise ValueError(f"{path}: unbalanced braces")
    return found


def main():
    paths = sys.argv[1:]
    if len(paths) < 2:
        print(__doc__)
        return 2
    try:
        views = [read_view(path) for path in paths]
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read a view: {error}")
        return 2
    failed = 0
    for path, view in zip(paths, views):
        clocked = [v for k, v in view.items() if k[2] in ("rising_edge", "falling_edge")]
        if not clocked:
            print(f"FAIL {path}: no clock-to-output arc")
            return 2
        print(f"{path}: {len(view)} delay tables, {len(clocked)} clock-to-output; "
              f"clock-to-output median {statistics.median(clocked):.1f}, largest {max(clocked):.1f}")
    keys = set(views[0])
    for path, view in zip(paths[1:], views[1:]):
        if set(view) != keys:
            print(f"FAIL {path}: arcs differ from {paths[0]} "
                  f"({len(set(view) - keys)} more, {len(keys - set(view))} missing)")
            failed += 1
    ordered = 0
    for key in sorted(keys & set.intersection(*(set(v) for v in views))):
        values = [view[key] for view in views]
        if all(slow > fast for slow, fast in zip(values, values[1:])):
            ordered += 1
        else:
            failed += 1
            if failed <= 10:
                print(f"FAIL not faster at each faster corner: {key[0]} from {key[1]} ({key[2]}, {key[3]}): "
                      + ", ".join(f"{v:.1f}" for v in values))
    print(f"{ordered} arcs ordered from slowest to fastest, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
