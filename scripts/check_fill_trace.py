#!/usr/bin/env python3
"""Memory fill trace of a bench log: every fill must reach every SRAM model.

usage: check_fill_trace.py LOG [--expect-short]
Exit 0 when the log has at least one fill and every fill reached all models (or, with --expect-short, when at
least one fill came out short), 1 otherwise.
"""
import re
import sys

FILL = re.compile(r"fill trace: fill (\d+) \(mode (\d+)\) at (\S+) ns: (\d+) of (\d+) SRAM models refilled$")
SUMMARY = re.compile(r"fill trace: (\d+) fills, (\d+) of them short$")


def main():
    args = sys.argv[1:]
    expect_short = "--expect-short" in args
    paths = [arg for arg in args if arg != "--expect-short"]
    if len(paths) != 1:
        sys.exit(__doc__)
    fills = []
    summary = None
    with open(paths[0], errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.startswith("fill trace:"):
                continue
            match = FILL.match(line)
            if match:
                fills.append(match.groups())
                continue
            match = SUMMARY.match(line)
            if match:
                summary = tuple(int(group) for group in match.groups())
                continue
            print(f"FAIL unparsed line: {line}")
            return 1
    if summary is None or not fills:
        print(f"FAIL {paths[0]}: no fill trace ({len(fills)} fills, summary {'found' if summary else 'missing'})")
        return 1
    short = [fill for fill in fills if fill[3] != fill[4]]
    if summary != (len(fills), len(short)):
        print(f"FAIL summary {summary} disagrees with {len(fills)} fills, {len(short)} short")
        return 1
    for epoch, mode, time, done, macros in fills:
        print(f"fill {epoch} (mode {mode}) at {time} ns: {done} of {macros} SRAM models")
    if expect_short:
        ok = len(short) > 0
        print(f"{'PASS' if ok else 'FAIL'} {len(short)} of {len(fills)} fills short, as the faulty models must give")
    else:
        ok = len(short) == 0
        print(f"{'PASS' if ok else 'FAIL'} {len(fills) - len(short)} of {len(fills)} fills reached every SRAM model")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
