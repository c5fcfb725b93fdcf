# Bad input for scripts/check_floorplan.py: a cell is placed in the pin channel west of the low half
# of bank 1, which has no rows and no taps.
import re


def edit(block):
    srams = {inst.getName(): inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()}
    east = next(box for name, box in srams.items() if re.search(r"bank\D*1\D.*u_low", name))
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("INVx1"):
            inst.setLocation(east.xMin() - 4000, east.yMin() + 2700)
            return
