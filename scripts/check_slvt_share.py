#!/usr/bin/env python3
"""SLVT share of the standard cells in a mapped netlist, held to at most 25% of cells."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\\?\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)", re.I)


def count(netlist):
    text = Path(netlist).read_text()
    flavours = Counter()
    for cell, flavour in CELL.findall(text):
        if not PHYSICAL.match(cell):
            flavours[flavour] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--max-percent", type=float, default=25.0)
    args = parser.parse_args()
    failed = 0
    for netlist in args.netlist:
        flavours = count(netlist)
        total = sum(flavours.values())
        if total == 0:
            print(f"{netlist}: no ASAP7 standard cell found")
            failed += 1
            continue
        share = 100.0 * flavours["SL"] / total
        verdict = "pass" if share <= args.max_percent else "FAIL"
        print(f"{netlist}: {total} cells, SLVT {flavours['SL']} ({share:.1f}%), LVT {flavours['L']}, RVT {flavours['R']}: {verdict}")
        failed += verdict == "FAIL"
    print(f"check_slvt_share: {len(args.netlist) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
