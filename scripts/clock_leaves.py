#!/usr/bin/env python3
"""Where a clock's skew comes from: register arrivals grouped by the tree cell that drives them and by place.

Reads the arrivals that scripts/clock_report.tcl writes with CLOCK_ARRIVALS (clock, register, driving tree
cell, x and y in um, then the SS, TT and FF arrivals in ps) and prints, for one clock and corner, the spread
of the leaves' mean arrivals, the spread inside each leaf, and the mean arrival in bands of x. Leaves with
fewer than eight registers count only in the bands. Exit 2 when the file cannot be read or holds no register
of the clock.

    clock_leaves.py ARRIVALS [CLOCK [CORNER]]
"""
import statistics
import sys
from collections import defaultdict

CORNERS = ("SS", "TT", "FF")
BAND_UM = 40.0
SMALL_LEAF = 8


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share / 100.0 * (len(ordered) - 1))))]


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip().splitlines()[-1].strip())
        return 2
    path = argv[1]
    clock = argv[2] if len(argv) > 2 else "clk_main"
    corner = argv[3] if len(argv) > 3 else "SS"
    if corner not in CORNERS:
        print(f"FAIL unknown corner {corner}")
        return 2
    column = 5 + CORNERS.index(corner)
    leaves = defaultdict(list)
    bands = defaultdict(list)
    times = []
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if len(fields) != 8:
                    print(f"FAIL {path}:{number}: {len(fields)} fields, not 8")
                    return 2
                if fields[0] != clock:
                    continue
                time = float(fields[column])
                if time != time:
                    print(f"FAIL {path}:{number}: no {corner} arrival at {fields[1]}")
                    return 2
                times.append(time)
                leaves[fields[2]].append(time)
                bands[int(float(fields[3]) // BAND_UM)].append(time)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {path}: {error}")
        return 2
    if not times:
        print(f"FAIL {path} has no register of {clock}")
        return 2
    means = [statistics.mean(values) for values in leaves.values() if len(values) >= SMALL_LEAF]
    inside = [max(values) - min(values) for values in leaves.values() if len(values) >= SMALL_LEAF]
    print(f"{clock} at {corner}: {len(times)} registers on {len(leaves)} tree cells, "
          f"{len(means)} of them with {SMALL_LEAF} or more; arrivals {min(times):.1f} to {max(times):.1f} ps "
          f"(skew {max(times) - min(times):.1f})")
    print("leaf means, percentiles 0 1 5 50 95 99 100: "
          + " ".join(f"{percentile(means, share):.1f}" for share in (0, 1, 5, 50, 95, 99, 100)))
    print("spread inside a leaf, percentiles 50 90 99 100: "
          + " ".join(f"{percentile(inside, share):.1f}" for share in (50, 90, 99, 100)))
    print(f"mean arrival in bands of {BAND_UM:.0f} um from the west edge: "
          + " ".join(f"{statistics.mean(bands[band]):.1f}" for band in sorted(bands)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
