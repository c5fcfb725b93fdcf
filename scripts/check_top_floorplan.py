#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PARTITION = "rf_partition"
CACHE_SRAM = "fakeram_256x128"
PARTITION_SRAM = "fakeram7_64x256"
PARTITIONS = 4
CACHE_SRAMS = 4
ALL_SRAMS = 36
CHANNEL_LIMIT = 10.0
MIRROR_STEP = 0.432
PIN_ROW_STEP = 2.16

# DEF orientation names; the two western partitions and the west cache column are mirrored.
R0, MY = "N", "FN"
PARTITION_ORIENTATIONS = [MY, MY, R0, R0]


class CheckError(Exception):
    pass


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise CheckError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("-"):
            continue
        found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not found:
            head = entry.split()
            components.append((head[1], head[2] if len(head) > 2 else "", None, None, None))
            continue
        name, master, x, y, orient = found.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    die_box = tuple(int(value) / scale for value in die.groups())
    return die_box, components


def count_instances(path, master):
    return len(re.findall(r"^\s*%s\s+\S+" % re.escape(master), Path(path).read_text(), re.M))


def on_step(value, step, offset=0.0):
    count = (value - offset) / step
    return abs(count - round(count)) < 1e-4


def check(def_path, lef_paths, partition_netlist):
    sizes = macro_sizes(lef_paths)
    for name in (PARTITION, CACHE_SRAM):
        if name not in sizes:
            raise CheckError(f"no LEF size for {name}")
    (die_x1, die_y1, die_x2, die_y2), components = read_def(def_path)
    failures = []
    lines = [f"die {die_x2 - die_x1:.3f} x {die_y2 - die_y1:.3f} um"]

    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        if x is None:
            failures.append(f"macro {name} is not placed")
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append(dict(name=name, master=master, box=(x, y, x + width, y + height), orient=orient))

    partitions = sorted((m for m in macros if m["master"] == PARTITION), key=lambda m: m["box"][0])
    srams = sorted((m for m in macros if m["master"] == CACHE_SRAM), key=lambda m: (m["box"][0], m["box"][1]))
    others = [m for m in macros if m["master"] not in (PARTITION, CACHE_SRAM)]
    lines.append(f"macros: {len(partitions)} {PARTITION}, {len(srams)} {CACHE_SRAM}, {len(others)} other")
    if len(partitions) != PARTITIONS:
        failures.append(f"{len(partitions)} partitions, expected {PARTITIONS}")
    if len(srams) != CACHE_SRAMS:
        failures.append(f"{len(srams)} cache SRAMs, expected {CACHE_SRAMS}")
    for macro in others:
        failures.append(f"unexpected macro {macro['name']} ({macro['master']})")

    inner = count_instances(partition_netlist, PARTITION_SRAM)
    total = len(srams) + len(partitions) * inner
    lines.append(f"SRAMs in all: {total} ({inner} {PARTITION_SRAM} in each partition)")
    if total != ALL_SRAMS:
        failures.append(f"{total} SRAMs in all, expected {ALL_SRAMS}")

    # ORIENTATION AND GRID
    for index, macro in enumerate(partitions[:PARTITIONS]):
        expected = PARTITION_ORIENTATIONS[index]
        x, y = macro["box"][0] - die_x1, macro["box"][1] - die_y1
        lines.append(f"P{index} {macro['name']} at {x:.3f} {y:.3f} {macro['orient']}")
        if macro["name"] != f"u_partition{index}":
            failures.append(f"{macro['name']} stands where u_partition{index} belongs")
        if macro["orient"] != expected:
            failures.append(f"{macro['name']} is {macro['orient']}, expected {expected}")
        # A mirrored copy keeps its pins on the M5 tracks only half a grid step off the R0 grid.
        offset = MIRROR_STEP / 2 if expected == MY else 0.0
        if not on_step(x, MIRROR_STEP, offset) or not on_step(y, PIN_ROW_STEP):
            failures.append(f"{macro['name']} at {x:.3f} {y:.3f} is off the track and row grid")

    if len(partitions) == PARTITIONS:
        spine_west, spine_east = partitions[1]["box"][2], partitions[2]["box"][0]
        columns = sorted({m["box"][0] for m in srams})
        for macro in srams:
            x1, _, x2, _ = macro["box"]
            if x1 < spine_west or x2 > spine_east:
                failures.append(f"cache SRAM {macro['name']} lies outside the spine")
            expected = MY if x1 == columns[0] else R0
            if macro["orient"] != expected:
                failures.append(f"cache SRAM {macro['name']} is {macro['orient']}, expected {expected}")
        if len(columns) != 2:
            failures.append(f"cache SRAMs stand in {len(columns)} columns, expected 2")

    # CHANNELS
    # Each macro's gap to its nearest neighbour, or to the die edge, in each direction. Gaps
    # between two cache SRAMs are the pair's own pin channel and street, not top channels.
    def gap(macro, direction):
        x1, y1, x2, y2 = macro["box"]
        if direction == "west":
            best, neighbour = x1 - die_x1, "die edge"
        elif direction == "east":
            best, neighbour = die_x2 - x2, "die edge"
        elif direction == "south":
            best, neighbour = y1 - die_y1, "die edge"
        else:
            best, neighbour = die_y2 - y2, "die edge"
        for other in macros:
            if other is macro:
                continue
            ox1, oy1, ox2, oy2 = other["box"]
            if direction in ("west", "east") and min(y2, oy2) - max(y1, oy1) > 0:
                distance = x1 - ox2 if direction == "west" else ox1 - x2
            elif direction in ("south", "north") and min(x2, ox2) - max(x1, ox1) > 0:
                distance = y1 - oy2 if direction == "south" else oy1 - y2
            else:
                continue
            if -1e-6 < distance < best:
                best, neighbour = distance, other["name"]
        return best, neighbour

    for index, macro in enumerate(macros):
        for other in macros[index + 1:]:
            ox1, oy1, ox2, oy2 = other["box"]
            x1, y1, x2, y2 = macro["box"]
            if min(x2, ox2) - max(x1, ox1) > 1e-6 and min(y2, oy2) - max(y1, oy1) > 1e-6:
                failures.append(f"{macro['name']} overlaps {other['name']}")

    for macro in macros:
        for direction in ("west", "east", "south", "north"):
            width, neighbour = gap(macro, direction)
            internal = macro["master"] == CACHE_SRAM and any(
                m["name"] == neighbour and m["master"] == CACHE_SRAM for m in macros)
            if internal:
                continue
            lines.append(f"channel {macro['name']} {direction} to {neighbour}: {width:.3f} um")
            if width > CHANNEL_LIMIT + 1e-6:
                failures.append(f"channel {direction} of {macro['name']} to {neighbour} is {width:.3f} um")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition-netlist", required=True)
    args = parser.parse_args()
    try:
        for path in [args.def_path, args.partition_netlist, *args.lef]:
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")
        lines, failures = check(args.def_path, args.lef, args.partition_netlist)
    except CheckError as error:
        print(f"CHECK FAIL: {error}")
        return 1
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL: {failure}")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
