#!/usr/bin/env python3

import collections
import re
import sys

PIN_STRIP = 1.2   # um on each side of an SRAM pin edge


def numbers(text):
    return [float(value) for value in text.split()]


def boxes(plan, name):
    block = plan.split(f"set {name} {{")[1].split("\n}")[0]
    return [numbers(box) for box in re.findall(r"\{([\d. ]+)\}", block)]


# Overflow is summed by floorplan region: the bands, the bank channels, the gaps, the strips
# beside the SRAM pins and the area over the SRAMs.
def main(report, geometry):
    plan = open(geometry).read()
    bands = {name: numbers(span) for name, span in
             re.findall(r"(north|street|south) \{([\d. ]+)\}", plan)}
    slots = [line.split() for line in re.findall(r"^\s+\{(\d+ \w+ [\d.]+ [\d.]+ \w+)\}$", plan, re.M)]
    channels = boxes(plan, "floorplan_channels")
    gaps = boxes(plan, "floorplan_gaps")
    sram_width = 33.25
    sram_boxes = [(float(x), float(y), float(x) + sram_width, float(y) + 46.8) for _, _, x, y, _ in slots]

    def region(x, y):
        for name, (low, high) in bands.items():
            if low <= y < high:
                return name
        row = "upper" if y >= max(box[1] for box in sram_boxes) else "lower"
        for box in channels:
            if box[1] <= y < box[3] and any(abs(x - edge) < PIN_STRIP for edge in (box[0], box[2])):
                return row + " pin strip"
        for box in channels:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return row + " channel"
        for box in gaps:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return row + " gap"
        return row + " over SRAM"

    text = open(report).read()
    entries = re.findall(r"violation type: (\w+) congestion.*?overflow:(\d+)\s+bbox = "
                         r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    if "violation type" in text and not entries:
        sys.exit("congestion_summary: the report could not be parsed")
    totals = collections.defaultdict(lambda: [0, 0])
    for direction, overflow, x0, y0, x1, y1 in entries:
        key = (region((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2), direction.lower())
        totals[key][0] += 1
        totals[key][1] += int(overflow)
    print(f"{'region':18} {'direction':10} {'gcells':>7} {'overflow':>9}")
    for (name, direction), (cells, overflow) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{name:18} {direction:10} {cells:7d} {overflow:9d}")
    print(f"{'total':18} {'':10} {sum(v[0] for v in totals.values()):7d} {sum(v[1] for v in totals.values()):9d}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_summary.py CONGESTION_RPT GEOMETRY_TCL")
    main(sys.argv[1], sys.argv[2])
