#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = [("north", "input"), ("north", "output"), ("south", "output"), ("spill", "input"),
          ("spill", "output"), ("ring", "input"), ("ring", "output")]


class RecordError(Exception):
    pass


def read_slacks(path, mode, column="setup_ns"):
    """Slack in ns by (corner, owner, group, direction) from a port_slacks.csv of flat_timing.py."""
    path = Path(path)
    if not path.exists():
        raise RecordError(f"no port slack table {path}")
    slacks = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["mode"] != mode:
                continue
            if row[column] == "":
                continue
            slacks[(row["corner"], row["instance"], row["group"], row["direction"])] = float(row[column])
    if not slacks:
        raise RecordError(f"no {mode} rows in {path}")
    return slacks


def read_budgets(text):
    budgets = {}
    for entry in text.split(","):
        key, value = entry.split("=")
        group, direction = key.split("/")
        budgets[(group, direction)] = float(value)
    missing = [f"{g}/{d}" for g, d in GROUPS if (g, d) not in budgets]
    if missing:
        raise RecordError(f"no budget for {', '.join(missing)}")
    return budgets


# The delay that the top takes outside a copy's ports is the budget less the flat slack, plus the
# slack that the partition alone had against that budget.
def outside_delays(budgets, alone, flat, partition):
    used = defaultdict(dict)
    for (corner, instance, group, direction), flat_slack in flat.items():
        key = (corner, partition, group, direction)
        if key not in alone or (group, direction) not in budgets:
            continue
        used[(group, direction)][(corner, instance)] = budgets[(group, direction)] + alone[key] - flat_slack
    return used


def propose(args):
    budgets = read_budgets(args.budgets)
    alone = read_slacks(args.alone, args.mode)
    flat = read_slacks(args.flat, args.mode)
    used = outside_delays(budgets, alone, flat, args.partition)
    print(f"{'group':<8}{'dir':<8}{'budget':>8}{'outside max':>13}{'at':>22}{'proposal':>10}")
    for group, direction in GROUPS:
        values = used.get((group, direction))
        if not values:
            raise RecordError(f"no slacks for {group} {direction}")
        (corner, instance), worst = max(values.items(), key=lambda item: item[1])
        step = args.step
        proposal = math.ceil((worst + args.guard) / step - 1e-9) * step
        print(f"{group:<8}{direction:<8}{budgets[(group, direction)]:>8.3f}{worst:>13.3f}"
              f"{instance + ' ' + corner:>22}{proposal:>10.3f}")


# An RST simple table of the header and rows, each column as wide as its widest cell.
def rst_table(header, rows):
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def table(args):
    before = read_budgets(args.budgets)
    after = read_budgets(args.budgets_after)
    flat_before = read_slacks(args.flat, args.mode)
    flat_after = read_slacks(args.flat_after, args.mode)
    alone_before = read_slacks(args.alone, args.mode)
    alone_after = read_slacks(args.alone_after, args.mode)
    instances = sorted({key[1] for key in flat_before})
    header = ["copy", "group", "budget before", "alone", "flat", "budget after", "alone", "flat"]
    rows = []
    for group, direction in GROUPS:
        label = f"{group} {'in' if direction == 'input' else 'out'}"
        for instance in instances:
            cells = [instance, label]
            for budgets, alone, flat in ((before, alone_before, flat_before), (after, alone_after, flat_after)):
                key = (args.corner, args.partition, group, direction)
                flat_key = (args.corner, instance, group, direction)
                cells += [f"{budgets[(group, direction)] * 1000:.0f}",
                          f"{alone[key] * 1000:+.1f}" if key in alone else "none",
                          f"{flat[flat_key] * 1000:+.1f}" if flat_key in flat else "none"]
            rows.append(cells)
    print(rst_table(header, rows))


# Each copy's worst setup slack at the slow corner and hold slack at the fast corner by port group,
# from one flat run, as an RST table.
def copies(args):
    setup = read_slacks(args.flat, args.mode)
    hold = read_slacks(args.flat, args.mode, "hold_ns")
    instances = sorted({key[1] for key in setup if key[1] != args.partition})
    if not instances:
        raise RecordError(f"no copies in {args.flat}")
    header = ["copy", "group", f"setup at {args.corner}", f"hold at {args.hold_corner}"]
    rows = []
    for group, direction in GROUPS:
        label = f"{group} {'in' if direction == 'input' else 'out'}"
        for instance in instances:
            cells = [instance, label]
            for slacks, corner in ((setup, args.corner), (hold, args.hold_corner)):
                key = (corner, instance, group, direction)
                if key not in slacks:
                    raise RecordError(f"no slack for {instance} {group} {direction} at {corner}")
                cells.append(f"{slacks[key] * 1000:+.1f}")
            rows.append(cells)
    print(rst_table(header, rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["propose", "table", "copies"])
    parser.add_argument("--budgets", help="group/direction=ns,... in force for the runs below")
    parser.add_argument("--alone", help="port_slacks.csv of the partition timed alone")
    parser.add_argument("--flat", required=True, help="port_slacks.csv of the flat run")
    parser.add_argument("--budgets-after")
    parser.add_argument("--alone-after")
    parser.add_argument("--flat-after")
    parser.add_argument("--partition", default="rf_partition")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--guard", type=float, default=0.020, help="ns left to the top above its measured delay")
    parser.add_argument("--step", type=float, default=0.010)
    args = parser.parse_args()
    try:
        if args.action == "copies":
            copies(args)
        elif not (args.budgets and args.alone):
            raise RecordError(f"{args.action} needs --budgets and --alone")
        elif args.action == "propose":
            propose(args)
        else:
            if not (args.budgets_after and args.alone_after and args.flat_after):
                raise RecordError("table needs --budgets-after, --alone-after and --flat-after")
            table(args)
    except (RecordError, KeyError, ValueError) as error:
        print(f"port_budgets: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
