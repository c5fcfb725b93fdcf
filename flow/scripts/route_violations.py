#!/usr/bin/env python3

import collections
import re
import sys

SRAM_WIDTH = 33.25
SRAM_HEIGHT = 46.8
PIN_STRIP = 2.0   # um on each side of an SRAM pin edge


def numbers(text):
    return [float(value) for value in text.split()]


def boxes(plan, name):
    block = plan.split(f"set {name} {{")[1].split("\n}")[0]
    return [numbers(box) for box in re.findall(r"\{([\d. ]+)\}", block)]


# Detailed-route markers are summed by type, layer and floorplan region. Inside an SRAM, the region
# says whether the marker lies beside the pin edge and beside which pin group.
def main(report, geometry):
    plan = open(geometry).read()
    bands = {name: numbers(span) for name, span in re.findall(r"(north|street|south) \{([\d. ]+)\}", plan)}
    slots = [line.split() for line in re.findall(r"^\s+\{(\d+ \w+ [\d.]+ [\d.]+ \w+)\}$", plan, re.M)]
    macros = []
    for bank, half, x, y, orient in slots:
        x, y = float(x), float(y)
        edge = x + SRAM_WIDTH if orient == "MY" else x
        macros.append((int(bank), half, x, y, edge))
    channels = boxes(plan, "floorplan_channels")
    upper_y = max(macro[3] for macro in macros)

    def pin_group(offset):
        if offset < 12.4:
            return "read"
        if 19.4 <= offset < 31.9:
            return "write"
        return "other"

    def region(x, y):
        for name, (low, high) in bands.items():
            if low <= y < high:
                return name
        row = "upper" if y >= upper_y else "lower"
        for bank, half, x0, y0, edge in macros:
            if y0 <= y < y0 + SRAM_HEIGHT and abs(x - edge) < PIN_STRIP:
                side = "inside" if x0 <= x < x0 + SRAM_WIDTH else "outside"
                return f"{row} pins {pin_group(y - y0)} {side}"
        for bank, half, x0, y0, edge in macros:
            if x0 <= x < x0 + SRAM_WIDTH and y0 <= y < y0 + SRAM_HEIGHT:
                return f"{row} over SRAM"
        for box in channels:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return f"{row} channel"
        return f"{row} gap"

    text = open(report).read()
    entries = re.findall(r"violation type: ([^\n]+)\n(.*?)bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) "
                         r"on Layer (\S+)", text, re.S)
    if text.count("violation type") != len(entries):
        sys.exit("route_violations: the report could not be parsed")
    by_region = collections.Counter()
    by_type = collections.Counter()
    for kind, sources, x0, y0, x1, y1, layer in entries:
        place = region((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
        by_region[place] += 1
        by_type[(layer, kind.strip())] += 1
    print(f"{'region':28} {'markers':>8}")
    for place, count in by_region.most_common():
        print(f"{place:28} {count:8d}")
    print()
    print(f"{'layer':6} {'type':34} {'markers':>8}")
    for (layer, kind), count in by_type.most_common(15):
        print(f"{layer:6} {kind:34} {count:8d}")
    print(f"total {len(entries)}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: route_violations.py DRC_RPT GEOMETRY_TCL")
    main(sys.argv[1], sys.argv[2])
