#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run: signoff_paths.py SIGNOFF_DIR [--text]"""

import argparse
import re
import sys
from pathlib import Path

SRAM_CELLS = {"fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32"}
TABLES = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold")]
PATH_TYPE = {"setup": "max", "hold": "min"}

KINDS = {
    ("register", "register"): "register to register",
    ("register", "SRAM"): "into an SRAM",
    ("SRAM", "register"): "out of an SRAM",
    ("SRAM", "SRAM"): "SRAM to SRAM",
    ("input port", "register"): "input port to register",
    ("register", "output port"): "register to output port",
}

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
DETAIL = re.compile(r"^\s+\((.+)\)$")
GROUP = re.compile(r"^Path Group: (.+)$")
TYPE = re.compile(r"^Path Type: (\S+)$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
MESSAGE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] ")
ROW = re.compile(rf"^\s*(?:{NUMBER}\s+)*({NUMBER})\s+(\S.*)$")
PIN = re.compile(r"^[\^v] (\S+) \((\S+)\)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
LABELS = {
    "data arrival time", "data required time", "clock source latency",
    "clock network delay (ideal)", "clock network delay (propagated)",
    "clock uncertainty", "clock reconvergence pessimism",
    "library setup time", "library hold time", "clock gating setup time", "clock gating hold time",
    "input external delay", "output external delay", "max_delay", "min_delay",
    "time borrowed from endpoint", "time given to startpoint",
}


class ReportError(Exception):
    pass


class TimingPath:
    def __init__(self, line_number):
        self.line_number = line_number
        self.points = {}
        self.details = {}
        self.group = None
        self.type = None
        self.cells = {}
        self.bound = None
        self.slack = None
        self.kind = None


def read_paths(report, cut_short=False):
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    lines = report.read_text().splitlines()
    if not any(line.strip() for line in lines):
        raise ReportError(f"{report}: empty")

    # demonstration of a report whose writer stopped inside the last path
    if cut_short:
        last_slack = max((number for number, line in enumerate(lines) if "slack (" in line), default=0)
        lines = lines[:last_slack]

    paths = []
    path = None
    previous = None
    for number, line in enumerate(lines, 1):
        where = f"{report}:{number}"
        kind = None

        # between paths
        if path is None:
            if line.startswith("Startpoint:"):
                path = TimingPath(number)
            elif line.strip() and not MESSAGE.match(line):
                raise ReportError(f"{where}: unexpected line outside a path: {line.strip()!r}")
            else:
                continue

        # path heading
        if match := POINT.match(line):
            name = match.group(1)
            if name in path.points:
                raise ReportError(f"{where}: second {name} in one path")
            path.points[name] = match.group(2)
            path.details[name] = match.group(3)
            kind = name
        elif match := DETAIL.match(line):
            if previous not in ("Startpoint", "Endpoint") or path.details[previous] is not None:
                raise ReportError(f"{where}: description without a start or end point: {line.strip()!r}")
            path.details[previous] = match.group(1)
        elif match := GROUP.match(line):
            path.group = match.group(1)
        elif match := TYPE.match(line):
            path.type = match.group(1)
        elif not line.strip() or HEADER.match(line.strip()) or RULE.match(line.strip()):
            pass

        # path rows
        elif match := ROW.match(line):
            value, description = float(match.group(1)), match.group(2)
            plain = re.sub(r"^[\^v] ", "", description)
            if pin := PIN.match(description):
                instance = pin.group(1).rsplit("/", 1)[0]
                path.cells.setdefault(instance, pin.group(2))
            elif plain in ("max_delay", "min_delay"):
                path.bound = plain
            elif SLACK.match(description):
                path.slack = value
                paths.append(finish(path, where))
                path = None
            elif plain not in LABELS and not CLOCK_EDGE.match(plain):
                raise ReportError(f"{where}: unknown row in a path: {description!r}")
        else:
            raise ReportError(f"{where}: cannot parse: {line.strip()!r}")
        previous = kind

    if path is not None:
        raise ReportError(f"{report}:{path.line_number}: path has no slack line (report cut short?)")
    if not paths:
        raise ReportError(f"{report}: no paths")
    return paths


def finish(path, where):
    for field in ("Startpoint", "Endpoint"):
        if field not in path.points or path.details[field] is None:
            raise ReportError(f"{where}: path from line {path.line_number} has no full {field}")
    if path.group is None or path.type is None:
        raise ReportError(f"{where}: path from line {path.line_number} has no group or type")
    start = point_kind(path, "Startpoint", where)
    end = point_kind(path, "Endpoint", where)
    if path.bound == "max_delay":
        path.kind = "max-delay crossing bound"
    elif path.bound == "min_delay":
        path.kind = "min-delay crossing bound"
    else:
        path.kind = KINDS.get((start, end), f"{start} to {end}")
    return path


def point_kind(path, field, where):
    name = path.points[field]
    detail = path.details[field]
    if detail.startswith("input port"):
        return "input port"
    if detail.startswith("output port"):
        return "output port"

    # A start or end point may be named by its pin rather than its instance.
    cell = path.cells.get(name) or path.cells.get(name.rsplit("/", 1)[0])
    if cell is None:
        raise ReportError(f"{where}: no cell found for {field.lower()} {name}")
    if cell in SRAM_CELLS:
        return "SRAM"
    if name.endswith("u_macro"):
        raise ReportError(f"{where}: {name} looks like an SRAM but its cell is {cell}")
    if "clock gating" in detail:
        return "clock gate"
    return "register"


def worst_from_facts(facts, side):
    if not facts.is_file():
        raise ReportError(f"{facts}: missing")
    with open(facts) as rows:
        for row in rows:
            if row.startswith("worst\t"):
                fields = row.rstrip("\n").split("\t")
                if len(fields) == 3 and fields[1] == side:
                    return float(fields[2])
    raise ReportError(f"{facts}: no worst {side} slack")


def worst_paths(folder, mode, corner, check, count, cut_short):
    corner_dir = folder / "timing" / mode / corner
    report = corner_dir / f"{check}.rpt"
    paths = read_paths(report, cut_short)
    for path in paths:
        if path.type != PATH_TYPE[check]:
            raise ReportError(f"{report}:{path.line_number}: path type {path.type} in a {check} report")
    paths.sort(key=lambda path: path.slack)

    # The report holds only the worst few paths of each group, so its worst must be the run's worst.
    worst = worst_from_facts(corner_dir / "sta.tsv", PATH_TYPE[check])
    if abs(paths[0].slack - worst) > 0.0001:
        raise ReportError(f"{report}: worst slack {paths[0].slack:.4f} ns, but sta.tsv gives {worst:.6f} ns")
    return paths[:count]


def rows_of(folder, count, cut_short):
    rows = []
    for mode, corner, check in TABLES:
        for path in worst_paths(folder, mode, corner, check, count, cut_short):
            rows.append([mode, corner, check, f"{path.slack * 1000:.1f}", path.kind,
                         path.points["Startpoint"], path.points["Endpoint"]])
    return rows


HEADINGS = ["Mode", "Corner", "Check", "Slack (ps)", "Kind", "Start point", "End point"]


def list_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [HEADINGS] + rows:
        cells = row if row is HEADINGS else row[:5] + [f"``{name}``" for name in row[5:]]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines)


def text_table(rows):
    widths = [max(len(row[column]) for row in [HEADINGS] + rows) for column in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(HEADINGS, widths)).rstrip(), rule]
    lines.extend("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Worst setup paths (func, SS) and hold paths (FF, both modes).")
    parser.add_argument("folder", type=Path, help="sign-off output folder, e.g. build/signoff/kazbek_ed")
    parser.add_argument("--count", type=int, default=5, help="paths for each mode, corner and check (5)")
    parser.add_argument("--text", action="store_true", help="plain text table instead of a list-table")
    parser.add_argument("--demo-cut-short", action="store_true",
                        help="read every report without its last slack line and what follows, which must fail")
    arguments = parser.parse_args()

    try:
        rows = rows_of(arguments.folder, arguments.count, arguments.demo_cut_short)
    except (ReportError, OSError, ValueError) as error:
        print(f"signoff_paths: {error}", file=sys.stderr)
        return 1
    print(text_table(rows) if arguments.text else list_table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
