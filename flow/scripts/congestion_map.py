#!/usr/bin/env python3

import re
import subprocess
import sys

SRAM_WIDTH = 33.25
SRAM_HEIGHT = 46.8
SCALE = 4.0   # pixels per um


# Global-route overflow of the partition drawn over its floorplan: SRAM outlines in grey, bank
# channels in light blue, each overflowing gcell in red (horizontal) or blue (vertical), darker for more.
def main(report, geometry, outline, image):
    plan = open(geometry).read()
    die = re.search(r"DIE_AREA\s*=\s*([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", open(outline).read())
    if not die:
        sys.exit("congestion_map: no DIE_AREA in " + outline)
    width, height = float(die.group(3)), float(die.group(4))
    slots = re.findall(r"^\s+\{\d+ \w+ ([\d.]+) ([\d.]+) \w+\}$", plan, re.M)
    channels = re.findall(r"\{([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}",
                          plan.split("set floorplan_channels {")[1].split("\n}")[0])
    text = open(report).read()
    entries = re.findall(r"violation type: (\w+) congestion.*?overflow:(\d+)\s+bbox = "
                         r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    if "violation type" in text and not entries:
        sys.exit("congestion_map: the report could not be parsed")

    def box(x0, y0, x1, y1):
        return (f"{float(x0) * SCALE:.1f},{(height - float(y1)) * SCALE:.1f} "
                f"{float(x1) * SCALE:.1f},{(height - float(y0)) * SCALE:.1f}")

    draw = ["-fill", "#f4f4f4", "-stroke", "black", "-draw", f"rectangle {box(0, 0, width, height)}",
            "-stroke", "none", "-fill", "#c8c8c8"]
    for x, y in slots:
        draw += ["-draw", f"rectangle {box(x, y, float(x) + SRAM_WIDTH, float(y) + SRAM_HEIGHT)}"]
    draw += ["-fill", "#d8ecff"]
    for channel in channels:
        draw += ["-draw", f"rectangle {box(*channel)}"]
    for direction, overflow, x0, y0, x1, y1 in entries:
        shade = min(1.0, int(overflow) / 4)
        level = int(200 * (1 - shade))
        color = f"rgb(255,{level},{level})" if direction == "Horizontal" else f"rgb({level},{level},255)"
        draw += ["-fill", color, "-draw", f"rectangle {box(x0, y0, x1, y1)}"]
    size = f"{int(width * SCALE) + 1}x{int(height * SCALE) + 1}"
    subprocess.run(["convert", "-size", size, "xc:white", *draw, image], check=True)
    print(f"congestion_map: {len(entries)} gcells drawn in {image}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: congestion_map.py CONGESTION_RPT GEOMETRY_TCL OUTLINE_MK IMAGE_PNG")
    main(*sys.argv[1:])
