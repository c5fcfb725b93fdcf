#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

# KIT GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
WIDTH_STEP = 0.432           # site and M5 pitch
HEIGHT_STEP = 0.54           # two rows, one rail pair
MACRO_Y_STEP = 2.16          # M4 pitch and row pairs together
TAP_AREA = 0.108 * 0.27
TAP_DISTANCE = 25.0

# SRAM
SRAM_MASTER = "fakeram7_64x256"
SRAM_WIDTH = 33.25
SRAM_HEIGHT = 46.8
BANKS = 4

# TARGETS AND MARGINS
UTILIZATION = 0.54
CORE_WIDTH = 170.64
# The outline is frozen with the pins at run rbge's positions, to which the top is routed. The
# height that the synthesized area asks for must stay within two points of utilization of it.
CORE_HEIGHT = 184.68
UTILIZATION_TOLERANCE = 0.02
CHANNEL_WIDTH = 16.2          # pins of a facing pair share it
MARGIN_X = 0.864
MARGIN_Y = 1.08
SPILL_PINS = 537
PIN_PITCH = 0.048             # M4 on the west edge, one pin a track
STREET_MIN = math.ceil((SPILL_PINS * PIN_PITCH + 2.0) / MACRO_Y_STEP) * MACRO_Y_STEP

# Share of the height outside the macro rows held by each band. North takes I, T, window state
# and the upper banks' registers; the street the lower banks' registers and the spill path;
# south the operand mux and registers. The street and south carry the read data sideways from
# the bank channels to the operand mux, so they get the larger shares.
BAND_SHARE = {"north": 0.31, "street": 0.38, "south": 0.31}

# Placement puts a buffer on every port and adds repair buffers and upsizes cells. The growth
# beyond the port buffers was 13.6% of the scan netlist's cell area in the first two placed
# runs, so the core is sized for the placed design rather than for the netlist.
PORT_BUFFER_AREA = 0.0729     # BUFx2
PLACEMENT_GROWTH = 0.136

# The scan swap replaces each DFFHQN with its SDFH twin after synthesis.
SCAN_AREA = {"DFFHQNx1": 0.3645 - 0.2916, "DFFHQNx2": 0.37908 - 0.30618, "DFFHQNx3": 0.39366 - 0.32076}


def snap(value, step, up=False):
    count = value / step
    return round((math.ceil(count - 1e-9) if up else round(count)) * step, 4)


def read_synthesis(reports):
    """Cell area without macros, scan growth, port count and macro count from synth_stat.txt."""
    text = open(os.path.join(reports, "synth_stat.txt")).read()
    chip = re.findall(r"Chip area for module '\\rf_partition': ([\d.]+)", text)
    ports = re.findall(r"^\s+(\d+)\s+-\s+port bits$", text, re.M)
    if not chip or not ports:
        sys.exit("floorplan: no chip area or port count in synth_stat.txt")
    macros = 0
    scan = 0.0
    for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+)$", text, re.M):
        if name == SRAM_MASTER:
            macros = int(count)
        for flop, growth in SCAN_AREA.items():
            if name.startswith(flop + "_"):
                scan += int(count) * growth
    if macros != 2 * BANKS:
        sys.exit(f"floorplan: {macros} {SRAM_MASTER} instances, expected {2 * BANKS}")
    cells = float(chip[-1]) - macros * SRAM_WIDTH * SRAM_HEIGHT
    return cells, scan, int(ports[-1]), macros


def tap_area(core_width, core_height):
    # Every row segment has an end cap at each end, and full rows get a tap every 2 * TAP_DISTANCE
    # in each row. The estimate still counts two segments in each row through the macro rows,
    # which the channels held before their rows were cut (about 20 um2), because the outline is
    # frozen with the pins that the top is routed to.
    rows = core_height / ROW_HEIGHT
    macro_share = min(1.0, 2 * SRAM_HEIGHT / core_height)
    per_row = 2 * (1 + macro_share) + (1 - macro_share) * core_width / (2 * TAP_DISTANCE)
    return rows * per_row * TAP_AREA


def derive(cells, scan, ports, macros):
    macro_area = macros * SRAM_WIDTH * SRAM_HEIGHT
    placed = (cells + scan) * (1 + PLACEMENT_GROWTH) + ports * PORT_BUFFER_AREA
    width = CORE_WIDTH
    height = (placed + macro_area) / UTILIZATION / width
    for _ in range(5):
        height = (placed + macro_area + tap_area(width, height)) / UTILIZATION / width
    height = CORE_HEIGHT
    taps = tap_area(width, height)
    utilization = (placed + taps + macro_area) / (width * height)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        sys.exit(f"floorplan: {100 * utilization:.2f}% of the frozen {width} x {height} um core, "
                 f"target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")

    core_x0 = MARGIN_X
    core_y0 = MARGIN_Y
    bands = height - 2 * SRAM_HEIGHT
    street = max(STREET_MIN, BAND_SHARE["street"] * bands)
    south = BAND_SHARE["south"] / (BAND_SHARE["south"] + BAND_SHARE["north"]) * (bands - street)

    # Macro rows start on the M4 track and row pair grid.
    lower_y = snap(core_y0 + south, MACRO_Y_STEP)
    upper_y = snap(lower_y + SRAM_HEIGHT + street, MACRO_Y_STEP)
    if upper_y + SRAM_HEIGHT > core_y0 + height - 10.0:
        sys.exit("floorplan: the north band is under 10 um")

    # Each row holds two facing pairs with a gap between them. The west pair holds the low halves
    # of the row's two banks and the east pair their high halves, so that every operand bit finds
    # all four banks in one column. In a pair the west macro is MY and the east one R0, with their
    # pins in the shared channel. The outer macros sit on the core edges.
    pair = 2 * SRAM_WIDTH + CHANNEL_WIDTH
    gap = width - 2 * pair
    if gap < 0:
        sys.exit("floorplan: the core is narrower than two bank pairs")
    columns = [core_x0, core_x0 + SRAM_WIDTH + CHANNEL_WIDTH,
               core_x0 + pair + gap, core_x0 + pair + gap + SRAM_WIDTH + CHANNEL_WIDTH]
    columns[3] = core_x0 + width - SRAM_WIDTH
    columns = [snap(x - core_x0, SITE_WIDTH) + core_x0 for x in columns]
    slots = {}
    for bank in range(BANKS):
        y = upper_y if bank < 2 else lower_y
        side = bank % 2
        orientation = "R0" if side else "MY"
        slots[(bank, "low")] = (round(columns[side], 4), y, orientation)
        slots[(bank, "high")] = (round(columns[2 + side], 4), y, orientation)

    return {
        "core": (core_x0, core_y0, core_x0 + width, core_y0 + height),
        "die": (0.0, 0.0, core_x0 + width + MARGIN_X, core_y0 + height + MARGIN_Y),
        "slots": slots,
        "lower_y": lower_y,
        "upper_y": upper_y,
        "channel_width": CHANNEL_WIDTH,
        "gap": gap,
        "cells": cells,
        "scan": scan,
        "placed": placed,
        "taps": taps,
        "macro_area": macro_area,
        "utilization": utilization,
    }


def render(plan):
    x0, y0, x1, y1 = plan["core"]
    lower_y, upper_y = plan["lower_y"], plan["upper_y"]
    street = (lower_y + SRAM_HEIGHT, upper_y)
    north = (upper_y + SRAM_HEIGHT, y1)
    south = (y0, lower_y)
    outline = (
        "# Generated by flow/rf_partition/floorplan.py from the synthesized netlist\n"
        f"# cells {plan['cells']:.1f} um2, scan swap {plan['scan']:.1f}, placed {plan['placed']:.1f}, "
        f"taps {plan['taps']:.1f}, macros {plan['macro_area']:.1f}, "
        f"utilization {100 * plan['utilization']:.2f}%\n"
        "export DIE_AREA  = {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*plan["die"])
        + "export CORE_AREA = {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*plan["core"])
    )

    lines = ["# Generated by flow/rf_partition/floorplan.py from the synthesized netlist", ""]
    lines.append(f"set floorplan_sram_master {SRAM_MASTER}")
    lines.append("set floorplan_core {%.3f %.3f %.3f %.3f}" % plan["core"])
    lines.append("set floorplan_bands [dict create north {%.3f %.3f} street {%.3f %.3f} south {%.3f %.3f}]"
                 % (*north, *street, *south))
    lines.append("")
    lines.append("# bank half x y orientation")
    lines.append("set floorplan_slots {")
    for (bank, half), (x, y, orient) in sorted(plan["slots"].items()):
        lines.append(f"  {{{bank} {half} {x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    lines.append("")

    # The channel of a facing pair carries the pins of both macros and holds no rows.
    lines.append("# x0 y0 x1 y1")
    lines.append("set floorplan_channels {")
    for bank in (0, 2):
        for half in ("low", "high"):
            wx, y, _ = plan["slots"][(bank, half)]
            ex, _, _ = plan["slots"][(bank + 1, half)]
            lines.append(f"  {{{wx + SRAM_WIDTH:.3f} {y:.3f} {ex:.3f} {y + SRAM_HEIGHT:.3f}}}")
    lines.append("}")

    # The gap between the two pairs of a row is too narrow for tapped rows.
    lines.append("set floorplan_gaps {")
    for bank in (0, 2):
        wx, y, _ = plan["slots"][(bank + 1, "low")]
        ex, _, _ = plan["slots"][(bank, "high")]
        lines.append(f"  {{{wx + SRAM_WIDTH:.3f} {y:.3f} {ex:.3f} {y + SRAM_HEIGHT:.3f}}}")
    lines.append("}")
    lines.append("")

    # PINS
    lines.append("set floorplan_pin_regions [dict create \\")
    lines.append("  north {top *} south {bottom *} \\")
    lines.append("  spill {left %.3f-%.3f} \\" % (street[0] + 0.5, street[1] - 0.5))
    lines.append("  control {left %.3f-%.3f}]" % (north[0] + 0.5, north[1] - 0.5))
    return outline, "\n".join(lines) + "\n"


# Files are rewritten only when they change, so that make keeps the stages after them.
def write_if_changed(path, text):
    if os.path.exists(path) and open(path).read() == text:
        return False
    with open(path, "w") as handle:
        handle.write(text)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="ORFS reports folder of the synthesis")
    parser.add_argument("--out", required=True, help="folder for outline.mk and geometry.tcl")
    parser.add_argument("--unchanged-exit", type=int, default=0)
    args = parser.parse_args()

    plan = derive(*read_synthesis(args.reports))
    outline, geometry = render(plan)
    os.makedirs(args.out, exist_ok=True)
    changed = write_if_changed(os.path.join(args.out, "outline.mk"), outline)
    changed |= write_if_changed(os.path.join(args.out, "geometry.tcl"), geometry)
    x0, y0, x1, y1 = plan["core"]
    print(f"floorplan: core {x1 - x0:.3f} x {y1 - y0:.3f} um, utilization "
          f"{100 * plan['utilization']:.2f}% ({'new' if changed else 'unchanged'})")
    return 0 if changed else args.unchanged_exit


if __name__ == "__main__":
    sys.exit(main())
