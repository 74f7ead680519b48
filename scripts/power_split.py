#!/usr/bin/env python3
"""Split the sign-off power check's instance list into the parts of the power recovery table.

usage: power_split.py INSTANCES.tsv [REPORT.json]
The instance list has one row per instance (instance, cell, internal_w, switching_w, leakage_w, total_w).
With the run's report, the SRAM figures that sign-off adds beside the Liberty views are the difference
between its macro_power_mw and the SRAM rows of the list.
"""
import csv
import json
import sys


def part(name, cell):
    if cell.startswith("fakeram"):
        return "SRAM clock pins and leakage (views)"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flip-flops"
    if name.startswith("clkbuf_") or name.startswith("clknet"):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    return "logic"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    totals = {}
    counts = {}
    rows = 0
    with open(sys.argv[1], newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if set(reader.fieldnames or []) != expected:
            sys.exit(f"{sys.argv[1]}: columns {reader.fieldnames}, not {sorted(expected)}")
        for row in reader:
            key = part(row["instance"], row["cell"])
            totals[key] = totals.get(key, 0.0) + float(row["total_w"]) * 1e3
            counts[key] = counts.get(key, 0) + 1
            rows += 1
    if rows == 0:
        sys.exit(f"{sys.argv[1]}: no instances")
    if len(sys.argv) == 3:
        figures = json.load(open(sys.argv[2]))["figures"]
        macro = figures["macro_power_mw"]["value"] if isinstance(figures["macro_power_mw"], dict) else figures["macro_power_mw"]
        total = figures["power_mw"]["value"] if isinstance(figures["power_mw"], dict) else figures["power_mw"]
        totals["SRAM figures of the specification"] = macro - totals.get("SRAM clock pins and leakage (views)", 0.0)
        counts["SRAM figures of the specification"] = 0
    for key in sorted(totals, key=totals.get, reverse=True):
        print(f"{key:40s} {totals[key]:8.2f} mW  {counts[key]:7d} instances")
    print(f"{'total':40s} {sum(totals.values()):8.2f} mW")
    if len(sys.argv) == 3:
        print(f"{'power_mw of the report':40s} {total:8.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
