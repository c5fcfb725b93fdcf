# Bad input for scripts/check_floorplan.py: a cell is placed in the gap between the two upper
# banks, which has no rows and no taps.
import re


def edit(block):
    srams = {inst.getName(): inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()}
    high = next(box for name, box in srams.items() if re.search(r"bank\D*0\D.*u_high", name))
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("INVx1"):
            inst.setLocation(high.xMax() + 500, high.yMin() + 2700)
            return
