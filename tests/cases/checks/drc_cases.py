#!/usr/bin/env python3
"""Writes the bad input of the whole-die rule check (scripts/full_drc.py) as a GDS in a given folder.

The GDS is written at test time, so that no layout is committed. Its top cell holds three planted faults
and one clean pair, in the layer numbers of the ASAP7 platform's layer map:
- M3: the 30 nm side of a short M3 piece stands 10 nm from a long M3 wire. The deck's spacing rules
  M3.S.1 to M3.S.6 all leave this gap out (one edge is short, the other long); the own gap rule finds it.
- M5: an L-shaped M5 wire (the deck's M5.AUX.3, M5 may not bend).
- M2: two long M2 wires 8 nm apart at 40 um from the rest, which only the own gap rule flags: the deck's
  M2.S.1 drops the gap because it reaches the wires' ends.
- M2: two long M2 wires 18 nm apart at 60 um from the rest, which break no spacing rule.

Usage: drc_cases.py FOLDER
"""
import sys
from pathlib import Path

import klayout.db as db

M2, M3, M5 = (20, 0), (30, 0), (50, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    """A rectangle in nm."""
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("drc_bad")
    # M3: a long wire and a 30 nm piece whose side stands 10 nm from it.
    box(top, layout, M3, 0, 0, 18, 2000)
    box(top, layout, M3, 28, 900, 46, 930)
    # M5: one wire that turns a corner.
    box(top, layout, M5, 10000, 0, 10024, 2000)
    box(top, layout, M5, 10000, 1976, 12000, 2000)
    # M2: a pair 8 nm apart and a pair 18 nm apart.
    box(top, layout, M2, 40000, 0, 42000, 18)
    box(top, layout, M2, 40000, 26, 42000, 44)
    box(top, layout, M2, 60000, 0, 62000, 18)
    box(top, layout, M2, 60000, 36, 62000, 54)
    layout.write(str(folder / "drc_bad.gds"))


if __name__ == "__main__":
    main()
