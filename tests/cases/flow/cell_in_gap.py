# Bad input for scripts/check_floorplan.py: a cell is placed in the gap between the two pairs of
# the upper row, which has no rows and no taps.
import re


def edit(block):
    srams = {inst.getName(): inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()}
    west = next(box for name, box in srams.items() if re.search(r"bank\D*1\D.*u_low", name))
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("INVx1"):
            inst.setLocation(west.xMax() + 1500, west.yMin() + 2700)
            return
