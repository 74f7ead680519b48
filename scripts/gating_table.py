#!/usr/bin/env python3
"""Register gating table: flops by unit before and after, with each unit's activity in a bench run.

usage: gating_table.py BEFORE.v AFTER.v PROBE.log
"""

import re
import sys

from unit_flops import NetlistError, count

FRONT_PATH = {"u_input_stage", "u_generator", "u_main_detector", "u_eye_detector"}
LINE = re.compile(r"^gating: (.+?) \| (clk_\w+) \| (\d+) of (\d+) cycles \| ([\d.]+) % \| (.*)$")

DECISIONS = {
    "(top)": "free: the lane reset copies follow main_reset every cycle",
    "g_lane[*].u_lane": "free: 4 status flops a lane, too few for a gate",
    "g_lane[*].u_lane.u_accumulator": "free: the dwell sum adds every dwell word; the per-dwell registers "
                                      "(132 a lane) have enables and are left for a later change",
    "g_lane[*].u_lane.u_front": "lane front gate, open while the lane is enabled",
    "g_lane[*].u_lane.u_front.u_counters": "live counters free, they add every compared word; "
                                           "snapshots already gated",
    "g_lane[*].u_lane.u_front.u_eye_detector": "lane data path, behind the front gate",
    "g_lane[*].u_lane.u_front.u_generator": "lane data path, behind the front gate",
    "g_lane[*].u_lane.u_front.u_input_stage": "lane data path, behind the front gate",
    "g_lane[*].u_lane.u_front.u_main_detector": "lane data path, behind the front gate",
    "g_lane[*].u_lane.u_front.u_sync_monitor": "free: lane data path, lock state checked every word",
    "g_lane[*].u_lane.u_sequencer": "rewind point now gated; walk, tag line and move registers change "
                                    "every sweep cycle without an enable; sweep copies already gated",
    "g_lane[*].u_lane.u_stop": "read register now gated on select_valid; request and response registers "
                               "load every cycle without an enable; queue and lane configuration already gated",
    "u_fabric_port": "free: port registers, kept on the free clock for the port timing spread",
    "u_fit_engine": "now gated in 13 groups by their own enables; the response register, bin pipeline, "
                    "log unit and state registers load every cycle",
    "u_inbound_fifo": "output register now gated on read_load, entries already gated; pointers and "
                      "synchronizers free, so sampling is unchanged",
    "u_outbound_fifo": "output register now gated on read_load, entries already gated; pointers and "
                       "synchronizers free, so sampling is unchanged",
    "u_lane_bus_arbiter": "free: first hop and response merge load every cycle without an enable",
    "u_packet_parser": "sequence and five register groups now gated; lane status samples and the "
                       "timestamp change every cycle",
    "u_read_engine": "now gated (sequence and output beat); out_valid stays free",
    "u_reset_control": "free: reset synchronizers and delay must see every edge",
}


def activity(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if match:
                name, clock, active, cycles, share, enable = match.groups()
                entries.append((name, clock, int(active), int(cycles), float(share), enable))
    if not entries:
        raise NetlistError(f"{path}: no activity lines of the probe")
    return entries


def shares(unit, entries):
    """The probe's lines of a unit; the front's data path takes the line of the front gate."""
    found = []
    for name, clock, _, _, share, _ in entries:
        base, _, part = name.partition(" (")
        if base == unit or (base == "g_lane[*].u_lane.u_front" and unit.split(".")[-1] in FRONT_PATH):
            label = part.rstrip(")") if part else ("fabric" if clock == "clk_fabric" else "")
            found.append(f"{label + ' ' if label else ''}{share:.2f}%")
    return ", ".join(found) if found else "-"


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        _, before = count(sys.argv[1], False)
        _, after = count(sys.argv[2], False)
        entries = activity(sys.argv[3])
    except (NetlistError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    units = sorted(set(before) | set(after))
    missing = [unit for unit in units if unit not in DECISIONS]
    if missing:
        print(f"ERROR: no decision for {', '.join(missing)}", file=sys.stderr)
        return 1
    zero = {"free": 0, "gated": 0, "gates": set()}
    rows = []
    for unit in units:
        old = before.get(unit, zero)
        new = after.get(unit, zero)
        rows.append((unit, str(old["free"]), str(old["gated"]), str(new["free"]), str(new["gated"]),
                     f"{len(old['gates'])}>{len(new['gates'])}", shares(unit, entries), DECISIONS[unit]))
    total = lambda table, kind: sum(row[kind] for row in table.values())
    gates = lambda table: sum(len(row["gates"]) for row in table.values())
    rows.append(("total", str(total(before, "free")), str(total(before, "gated")), str(total(after, "free")),
                 str(total(after, "gated")), f"{gates(before)}>{gates(after)}", "", ""))
    header = ("unit", "free before", "gated before", "free after", "gated after", "gates", "active (workload)",
              "gated or not, and why")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) if column == 0 or column >= 5 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))) + "  " + row[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
