# Bad input for scripts/check_floorplan.py: the core is taken as a quarter taller than the
# floorplan made it, which puts utilization far below its target.
import odb


def edit(block):
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + core.dy() * 5 // 4))
