#!/usr/bin/env python3
"""Judges the bench's runs at several clk_main periods, clk_fabric at its own.

The folder holds runs.txt, one line a run: REVISION PERIOD LOG PLUSARGS. Every run must end with BENCH PASS
and print no BENCH FAIL. The workload run of each revision and period must print both FIGURE lines, within
the goals of the limits file (bench_compared_pct, bench_bin_update_cycles). A run that is listed but has
no log, a figure that is missing, or a goal that the limits file lacks, fails.

    check_bench_periods.py FOLDER LIMITS_TOML

Exit 0 when every run passes; 1 when one does not; 2 when the list or the limits cannot be read.
"""
import os
import re
import sys
import tomllib

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")
WORKLOAD = "+test=workload"


def goals(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    found = {}
    for goal in limits.get("goal", []):
        figure = goal.get("figure", "")
        if figure.startswith("bench_"):
            found[figure[len("bench_"):]] = (goal.get("min"), goal.get("max"))
    for name in ("compared_pct", "bin_update_cycles"):
        if name not in found:
            raise ValueError(f"{path} has no goal for bench_{name}")
    return found


def judge(log, plusargs, bounds):
    """Problems of one run, and the workload figures it printed."""
    problems = []
    figures = {}
    if not os.path.isfile(log):
        return [f"no log {log}"], figures
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        problems.append(failures[0])
    last = next((line for line in reversed(lines) if line.strip()), "")
    if last != "BENCH PASS":
        problems.append(f"last line is '{last[:80]}', not BENCH PASS")
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures.setdefault(match.group(1), int(match.group(2)))
    if WORKLOAD in plusargs.split():
        for name, (low, high) in bounds.items():
            if name not in figures:
                problems.append(f"no FIGURE {name}")
            elif low is not None and figures[name] < low:
                problems.append(f"{name} {figures[name]} below {low}")
            elif high is not None and figures[name] > high:
                problems.append(f"{name} {figures[name]} above {high}")
    return problems, figures


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    folder, limits = sys.argv[1:]
    try:
        bounds = goals(limits)
        with open(os.path.join(folder, "runs.txt")) as handle:
            runs = [line.split(maxsplit=3) for line in handle if line.strip()]
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"bench periods: {error}")
        return 2
    if not runs or any(len(run) < 3 for run in runs):
        print("bench periods: runs.txt is empty or has a short line")
        return 2

    failed = 0
    table = {}
    for run in runs:
        revision, period, log = run[:3]
        plusargs = run[3].strip() if len(run) > 3 else ""
        problems, figures = judge(os.path.join(folder, log), plusargs, bounds)
        row = table.setdefault((revision, period), {"runs": 0, "passed": 0, "figures": {}})
        row["runs"] += 1
        if problems:
            failed += 1
            print(f"FAIL {revision} {period} ns {plusargs}: {'; '.join(problems)}")
        else:
            row["passed"] += 1
        if WORKLOAD in plusargs.split():
            row["figures"] = figures
    for (revision, period), row in table.items():
        if not row["figures"]:
            failed += 1
            print(f"FAIL {revision} {period} ns: no workload run")

    print(f"{'revision':<10}{'period ns':>10}{'runs passed':>13}{'compared_pct':>14}{'bin_update_cycles':>19}")
    for (revision, period), row in table.items():
        figures = row["figures"]
        print(f"{revision:<10}{period:>10}{row['passed']:>7} of {row['runs']:<3}"
              f"{figures.get('compared_pct', '-'):>14}{figures.get('bin_update_cycles', '-'):>19}")
    print(f"{sum(row['passed'] for row in table.values())} runs passed, {failed} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
