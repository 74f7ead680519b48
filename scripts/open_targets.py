#!/usr/bin/env python3
"""Judges the clock report's target lines against the open items of signoff/pending.

Each clock report log (scripts/clock_report.tcl, one a mode) ends with 'N passed, M failed' and holds one
PASS or FAIL line a target. A failed clock target of the form 'MODE CLOCK CORNER TARGET' is open when a
row of the pending list names it as clock-report:CLOCK:TARGET[:CORNER[:MODE]] (a row that stops early
covers the rest), and when its figure is no worse than the row's figure at that corner, which the row's
reason gives first as 'F ps at CORNER'; it is printed as OPEN with the row. Every other failure fails here
(unlisted, or worse than listed), as does a
clock-report row that no failure of the logs matches (a stale row), a log without its summary line, or a
summary that disagrees with the lines counted. A speed grade other than the released one keeps rows of its
own, clock-report-GRADE:..., and names its prefix with --prefix.

    open_targets.py [--prefix clock-report-GRADE] PENDING LOG...

Exit 0 when every failure is listed; 1 when one is not or a row is stale; 2 when a file cannot be read.
"""
import re
import sys

PREFIX = "clock-report"
TARGETS = ("insertion", "skew", "port registers", "lanes")
LINE = re.compile(r"^(PASS|FAIL) (.+?): (.*)$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
LISTED_FIGURE = re.compile(r"(\d+(?:\.\d+)?) ps at (SS|TT|FF)\b")
MEASURED_FIGURE = re.compile(r"(\d+(?:\.\d+)?) ps\b")
ROUNDING_PS = 0.05


def read_rows(path, prefix):
    """The pending list's clock-report rows: (id as a tuple of fields, reason)."""
    rows = []
    with open(path) as file:
        for line in file:
            if not line.strip() or line.startswith("#"):
                continue
            name, _, reason = line.strip().partition(" ")
            fields = tuple(name.split(":"))
            if fields[0] == prefix:
                rows.append((fields, reason.strip()))
    return rows


def item_of(label):
    """(CLOCK, TARGET, CORNER, MODE) of a clock target's label, or None for any other line."""
    words = label.split()
    if len(words) < 4:
        return None
    mode, clock, corner = words[:3]
    target = " ".join(words[3:])
    if target not in TARGETS or not clock.startswith("clk_"):
        return None
    return (clock, target.replace(" ", "-"), corner, mode)


def main(argv):
    prefix = PREFIX
    if len(argv) > 2 and argv[1] == "--prefix":
        prefix = argv[2]
        argv = argv[:1] + argv[3:]
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[-3])
        return 2
    try:
        rows = read_rows(argv[1], prefix)
        logs = []
        for path in argv[2:]:
            with open(path) as file:
                logs.append((path, file.read().splitlines()))
    except OSError as error:
        print(f"FAIL cannot read: {error}")
        return 2
    used = set()
    passed = opened = failed = 0
    broken = False
    for path, lines in logs:
        counted = {"PASS": 0, "FAIL": 0}
        summary = None
        for line in lines:
            match = SUMMARY.match(line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
                continue
            match = LINE.match(line)
            if not match:
                continue
            verdict, label, detail = match.groups()
            counted[verdict] += 1
            if verdict == "PASS":
                passed += 1
                continue
            item = item_of(label)
            listed = [(fields, reason) for fields, reason in rows
                      if item and (prefix,) + item[:len(fields) - 1] == fields]
            if listed:
                fields, reason = listed[0]
                figures = {}
                for value, corner in LISTED_FIGURE.findall(reason):
                    figures.setdefault(corner, float(value))
                measured = MEASURED_FIGURE.search(detail)
                if item[2] not in figures or measured is None:
                    failed += 1
                    print(f"FAIL {label}: {detail} (listed as {':'.join(fields)}, but without a figure to hold it to)")
                    used.add(fields)
                    continue
                if float(measured.group(1)) > figures[item[2]] + ROUNDING_PS:
                    failed += 1
                    print(f"FAIL {label}: {detail} (worse than the {figures[item[2]]:.1f} ps listed as "
                          f"{':'.join(fields)})")
                    used.add(fields)
                    continue
                opened += 1
                used.add(fields)
                print(f"OPEN {label}: {detail} (listed as {':'.join(fields)}, {figures[item[2]]:.1f} ps)")
            else:
                failed += 1
                print(f"FAIL {label}: {detail} (not listed)")
        if summary is None:
            print(f"FAIL {path}: no summary line, so the report did not end")
            broken = True
        elif summary != (counted["PASS"], counted["FAIL"]):
            print(f"FAIL {path}: the summary says {summary[0]} passed and {summary[1]} failed, "
                  f"the lines {counted['PASS']} and {counted['FAIL']}")
            broken = True
    stale = [fields for fields, _ in rows if fields not in used]
    for fields in stale:
        print(f"FAIL {':'.join(fields)}: listed as open, but no target of the reports fails (a stale row)")
    print(f"clock targets: {passed} passed, {opened} open (listed in the pending list), {failed} failed, "
          f"{len(stale)} stale rows")
    if broken:
        return 2
    return 1 if failed or stale else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
