#!/usr/bin/env python3
"""Where a routed layout's hold buffers (cells named hold*) stand: counts by band of height above the south
edge, where the PHY pins are, and the share in the lowest band.

    hold_places.py DEF [BAND_UM]

Exit 1 when the DEF has no COMPONENTS section or no placed hold buffer.
"""
import re
import sys

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip().splitlines()[-3].strip())
        return 2
    band = float(argv[2]) if len(argv) > 2 else 10.0
    units = None
    heights = []
    inside = False
    with open(argv[1]) as file:
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = PLACED.match(line)
                if found and found.group(1).startswith("hold"):
                    heights.append(int(found.group(4)) / units)
    if not inside or units is None or not heights:
        print(f"FAIL {argv[1]}: no COMPONENTS section, no units or no placed hold buffer")
        return 1
    top = max(heights)
    counts = [0] * (int(top // band) + 1)
    for height in heights:
        counts[int(height // band)] += 1
    print(f"hold buffers: {len(heights)}; by {band:g} um band from the south edge: {' '.join(map(str, counts))}")
    print(f"in the lowest {band:g} um (the PHY channels): {counts[0]} ({100.0 * counts[0] / len(heights):.1f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
