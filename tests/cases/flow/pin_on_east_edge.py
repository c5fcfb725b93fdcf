# Bad input for scripts/check_floorplan.py: one write-back pin is moved to the east edge.
import odb


def edit(block):
    die = block.getDieArea()
    bterm = block.findBTerm("writeback_data[0]")
    for pin in bterm.getBPins():
        layer = pin.getBoxes()[0].getTechLayer()
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    y = (die.yMin() + die.yMax()) // 2
    odb.dbBox.create(pin, layer, die.xMax() - 100, y, die.xMax(), y + 24)
    pin.setPlacementStatus("FIRM")
