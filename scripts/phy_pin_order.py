#!/usr/bin/env python3
"""PHY pin order of a routed DEF, west to east along the south edge: phy_pin_order.py LAYOUT.def ORDER.txt"""
import re
import sys

LANE_BITS = {"phy_main_data": 72, "phy_eye_data": 72, "phy_lane_ready": 1,
             "phy_eye_phase": 6, "phy_eye_threshold": 7}


def read_pins(path):
    units = 1000
    pins = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS"):
                break
        entry = ""
        for line in layout:
            if line.startswith("END PINS"):
                break
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            name = re.match(r"\s*-\s+(\S+)", entry).group(1)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
            if layer and place:
                pins.append((name, layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units))
            entry = ""
    return pins


def lane_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not match or match.group(1) not in LANE_BITS:
        return None
    return int(match.group(2)) // LANE_BITS[match.group(1)]


def main():
    layout, order = sys.argv[1:3]
    pins = read_pins(layout)
    south = sorted((pin for pin in pins if pin[3] < 1.0), key=lambda pin: pin[2])
    faults = [name for name, _, _, _ in south if lane_of(name) is None]
    faults += [name for name, _, _, y in pins if lane_of(name) is not None and y >= 1.0]

    # lanes must follow each other from west to east
    lanes = [lane_of(name) for name, _, _, _ in south]
    if lanes != sorted(lanes):
        faults.append("lanes out of order along the edge")
    lane_size = sum(LANE_BITS.values())
    for lane in sorted(set(lanes)):
        if lanes.count(lane) != lane_size:
            faults.append(f"lane {lane} has {lanes.count(lane)} pins, not {lane_size}")
    if faults:
        sys.exit("phy_pin_order: " + ", ".join(faults[:10]))

    with open(order, "w") as out:
        out.write("# lane position pin layer x_um\n")
        position = 0
        for index, (name, layer, x, _) in enumerate(south):
            if index and lanes[index] != lanes[index - 1]:
                position = 0
            out.write(f"{lanes[index]} {position} {name} {layer} {x:.3f}\n")
            position += 1
    print(f"{len(south)} pins in {len(set(lanes))} lanes written to {order}")


if __name__ == "__main__":
    main()
