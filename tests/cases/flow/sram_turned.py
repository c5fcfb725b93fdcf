# Bad input for scripts/check_floorplan.py: the low half of bank 0 is turned to R0, so its pins
# face away from its channel.
import re


def edit(block):
    for inst in block.getInsts():
        if re.search(r"bank\D*0\D.*u_low", inst.getName()):
            inst.setPlacementStatus("PLACED")
            inst.setOrient("R0")
            inst.setPlacementStatus("FIRM")
