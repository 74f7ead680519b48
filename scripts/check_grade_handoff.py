#!/usr/bin/env python3
"""Holds a speed grade's hand-off views to the released grade's, revision by revision.

For each revision folder (REVISION/kazbek_ed.lef, kazbek_ed_SS.lib, kazbek_ed_func.sdc) of the grade:
  - the abstract LEF equals the released one, line for line (pins, obstructions, size);
  - the clk_main minimum period of the SS Liberty view is at most the grade's period;
  - the mean clk_main arrival of all registers (the delivered constraints' reference) and that of the PHY
    registers lie within the tolerance of the released revision's at SS, TT and FF, as the delivered
    constraints of both give them.

    check_grade_handoff.py RELEASED_DIR GRADE_DIR PERIOD_PS TOLERANCE_PS REVISION...

Prints PASS or FAIL a check and 'N passed, M failed'. Exit 0 when all pass, 1 when one fails, 2 when a file or
a figure cannot be read.
"""
import re
import sys

MEAN = re.compile(r"^# clk_main mean arrival: (.*) ps$", re.M)
PHY_MEAN = re.compile(r"^# clk_main mean arrival at the (\d+) PHY registers: (.*) ps$", re.M)
CORNER = re.compile(r"^(SS|TT|FF) (-?\d+(?:\.\d+)?)$")
CORNERS = ("SS", "TT", "FF")


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def corner_figures(text, path, what):
    figures = {}
    for item in text.split(", "):
        found = CORNER.match(item.strip())
        if not found:
            raise Unreadable(f"{path}: cannot read '{item}' in the {what}")
        figures[found.group(1)] = float(found.group(2))
    if sorted(figures) != sorted(CORNERS):
        raise Unreadable(f"{path}: the {what} gives {', '.join(figures)}, not SS, TT and FF")
    return figures


def arrivals(path):
    """(mean of all registers, PHY register count, mean of the PHY registers), each by corner."""
    text = read(path)
    means = MEAN.findall(text)
    phy = PHY_MEAN.findall(text)
    if len(means) != 1 or len(phy) != 1:
        raise Unreadable(f"{path}: {len(means)} clk_main mean arrival lines and {len(phy)} PHY register lines, "
                         "one of each expected")
    return (corner_figures(means[0], path, "mean arrival"), int(phy[0][0]),
            corner_figures(phy[0][1], path, "PHY register arrival"))


def minimum_period(path):
    """The clk_main minimum_period of a Liberty view (ps): the larger of rise and fall."""
    text = read(path)
    pin = re.search(r'\n\s*pin\("clk_main"\)\s*\{', text)
    if not pin:
        raise Unreadable(f"{path}: no pin clk_main")
    body = text[pin.end():]
    following = re.search(r'\n\s*pin\("', body)
    if following:
        body = body[:following.start()]
    found = re.search(r'related_pin : "clk_main";\s*timing_type : minimum_period;\s*'
                      r'rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*'
                      r'fall_constraint\(scalar\) \{\s*values\("([0-9.]+)"\);', body)
    if not found:
        raise Unreadable(f"{path}: no minimum_period of clk_main")
    return max(float(found.group(1)), float(found.group(2)))


def main(argv):
    if len(argv) < 6:
        print(__doc__.strip().splitlines()[-5].strip())
        return 2
    released, grade = argv[1], argv[2]
    try:
        period, tolerance = float(argv[3]), float(argv[4])
    except ValueError:
        print(f"FAIL period {argv[3]} or tolerance {argv[4]} is no number")
        return 2
    results = []
    try:
        for revision in argv[5:]:
            old_lef = read(f"{released}/{revision}/kazbek_ed.lef").splitlines()
            new_lef = read(f"{grade}/{revision}/kazbek_ed.lef").splitlines()
            differs = [index for index, (old, new) in enumerate(zip(old_lef, new_lef)) if old != new]
            if len(old_lef) != len(new_lef):
                differs.append(min(len(old_lef), len(new_lef)))
            results.append((not differs, f"{revision} LEF equals the released one",
                            f"{len(new_lef)} lines" if not differs else
                            f"{len(differs)} lines differ, first at line {differs[0] + 1}"))
            found = minimum_period(f"{grade}/{revision}/kazbek_ed_SS.lib")
            results.append((found <= period, f"{revision} SS minimum period",
                            f"{found:.1f} ps, at most {period:.1f}"))
            old_means, old_count, old_phy = arrivals(f"{released}/{revision}/kazbek_ed_func.sdc")
            new_means, new_count, new_phy = arrivals(f"{grade}/{revision}/kazbek_ed_func.sdc")
            results.append((old_count == new_count, f"{revision} PHY registers",
                            f"{new_count}, released {old_count}"))
            for label, old, new in (("mean arrival", old_means, new_means),
                                    ("PHY register arrival", old_phy, new_phy)):
                for corner in CORNERS:
                    shift = new[corner] - old[corner]
                    results.append((abs(shift) <= tolerance, f"{revision} {label} {corner}",
                                    f"{new[corner]:.1f} ps, released {old[corner]:.1f}, {shift:+.1f} "
                                    f"(within {tolerance:.1f})"))
    except Unreadable as error:
        print(f"FAIL {error}")
        return 2
    for passed, label, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {label}: {text}")
    failed = sum(1 for passed, _, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
