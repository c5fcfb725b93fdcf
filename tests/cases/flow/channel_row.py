# Bad input for scripts/check_floorplan.py: a row is added in the channel of the lower row's west
# pair, which must hold none.
import re

import odb


def edit(block):
    srams = {inst.getName(): inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()}
    west = next(box for name, box in srams.items() if re.search(r"bank\D*2\D.*u_low", name))
    row = block.getRows()[0]
    site = row.getSite()
    odb.dbRow_create(block, "channel_row", site, west.xMax() + 1080, west.yMin() + 5400, "R0",
                     "HORIZONTAL", 20, site.getWidth())
