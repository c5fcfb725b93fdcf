import os
import re
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
UTILIZATION = 54.0
# The core is sized on the synthesized netlist with its scan flops. Placement then adds port
# and repair buffers and upsizes cells; with 41% of the core in SRAMs that moves the figure by
# under two points, so a wider spread means the core was sized on something else.
UTILIZATION_TOLERANCE = 2.0
SRAM_MASTER = "fakeram7_64x256"
SRAMS = 8
CHANNEL = (15.5, 17.0)
PIN_SIDES = [
    (("dispatch_", "writeback_", "call_"), "north", "M5"),
    (("operand0_", "operand1_"), "south", "M5"),
    (("spill_",), "west", "M4"),
    (("ring_", "scan_", "core_clk", "ring_clk", "core_rst_n", "ring_rst_n"), "west", "M4"),
]
SETTINGS = {
    "MIN_ROUTING_LAYER": "M2",
    "MAX_ROUTING_LAYER": "M5",
    "IO_PLACER_H": "M4",
    "IO_PLACER_V": "M5",
    "SCAN_CHAINS": "core_clk:8 ring_clk:1",
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def fail(message):
    failures.append(message)


def flow_settings():
    names = list(SETTINGS) + ["FLOORPLAN_DIR", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]
    command = [os.path.join(ROOT, "flow", "run_flow.sh"), "rf_partition"] + ["print-" + n for n in names]
    text = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    found = dict(re.findall(r"^([A-Z_]+): ?(.*)$", text, re.M))
    override = os.environ.get("CHECK_FLOORPLAN_SETTINGS")
    if override:
        found.update(re.findall(r"^([A-Z_]+): ?(.*)$", open(override).read(), re.M))
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"check_floorplan: FAIL, no flow setting {' '.join(missing)}")
    return {name: found[name].strip() for name in names}


def microns(block, value):
    return block.dbuToMicrons(value)


def geometry_bands(folder):
    text = open(os.path.join(folder, "geometry.tcl")).read()
    match = re.search(r"floorplan_bands \[dict create north \{([\d.]+) ([\d.]+)\} "
                      r"street \{([\d.]+) ([\d.]+)\} south \{([\d.]+) ([\d.]+)\}\]", text)
    if not match:
        sys.exit("check_floorplan: FAIL, no bands in geometry.tcl")
    values = [float(v) for v in match.groups()]
    return {"north": values[0:2], "street": values[2:4], "south": values[4:6]}


def check_settings(settings):
    for name, expected in SETTINGS.items():
        if settings[name] != expected:
            fail(f"setting {name} is '{settings[name]}', not '{expected}'")


def check_utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("CORE_SPACER") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / core_area
    print(f"utilization {utilization:.2f}% of {core_area:.1f} um2")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.2f}% is outside {UTILIZATION} +- {UTILIZATION_TOLERANCE}")


def check_macros(block, halo):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(srams) != SRAMS or len(blocks) != SRAMS:
        fail(f"{len(srams)} {SRAM_MASTER} of {len(blocks)} macros, expected {SRAMS}")
    # Each row holds banks 2r and 2r+1. The west pair holds their low halves and the east pair
    # their high halves, the even bank west in MY and the odd bank east in R0 in each pair.
    rows = {}
    for inst in srams:
        match = re.search(r"bank\D*(\d+)\D.*(low|high)", inst.getName())
        if not match:
            fail(f"SRAM {inst.getName()} names no bank and half")
            continue
        rows.setdefault(inst.getBBox().yMin(), []).append((int(match.group(1)), match.group(2), inst))
    expected = {0: [(0, "low", "MY"), (1, "low", "R0"), (0, "high", "MY"), (1, "high", "R0")],
                1: [(2, "low", "MY"), (3, "low", "R0"), (2, "high", "MY"), (3, "high", "R0")]}
    if len(rows) != 2:
        fail(f"SRAMs stand in {len(rows)} rows, not 2")
    channels = []
    gaps = []
    for index, y in enumerate(sorted(rows, reverse=True)[:2]):
        row = sorted(rows[y], key=lambda entry: entry[2].getBBox().xMin())
        found = [(bank, half, inst.getOrient()) for bank, half, inst in row]
        if found != expected[index]:
            fail(f"{'upper' if index == 0 else 'lower'} row holds {found}, not {expected[index]}")
            continue
        boxes = [inst.getBBox() for _, _, inst in row]
        for west, east in ((0, 1), (2, 3)):
            channel = microns(block, boxes[east].xMin() - boxes[west].xMax())
            name = f"channel of bank {row[west][0]} and {row[east][0]} {row[west][1]} halves"
            if not CHANNEL[0] <= channel <= CHANNEL[1]:
                fail(f"{name} is {channel:.2f} um, not {CHANNEL[0]} to {CHANNEL[1]}")
            channels.append((name, boxes[west].xMax(), y, boxes[east].xMin(), boxes[west].yMax()))
        gaps.append((f"gap of row {index}", boxes[1].xMax(), y, boxes[2].xMin(), boxes[1].yMax()))

    # KEEP-OUTS
    # The bank channels hold no rows, and no cell lies within the row halo of a macro.
    for name, x0, y0, x1, y1 in channels:
        rows = [row for row in block.getRows()
                if row.getBBox().xMin() < x1 and row.getBBox().xMax() > x0
                and row.getBBox().yMin() < y1 and row.getBBox().yMax() > y0]
        if rows:
            fail(f"{name} holds {len(rows)} rows")
    halo_x, halo_y = halo
    keepouts = []
    for inst in blocks:
        box = inst.getBBox()
        keepouts.append((inst.getName(), box.xMin() - halo_x, box.yMin() - halo_y,
                         box.xMax() + halo_x, box.yMax() + halo_y))
    keepouts.extend(gaps)
    inside = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                inside[name] = inside.get(name, 0) + 1
    for name, count in sorted(inside.items()):
        fail(f"{count} cells in the keep-out of {name}")


def pin_side(block, box):
    die = block.getDieArea()
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def check_pins(block, bands):
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = [(box.getTechLayer().getName(), box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not pins:
            fail(f"pin {name} has no shape")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pins}
            if layers != {"M5"}:
                fail(f"supply pin {name} on {' '.join(sorted(layers))}, not M5 alone")
            continue
        rule = next((r for r in PIN_SIDES if name.startswith(r[0])), None)
        if rule is None:
            fail(f"pin {name} belongs to no side")
            continue
        layer, box = pins[0]
        side = pin_side(block, box)
        if side != rule[1] or layer != rule[2]:
            fail(f"pin {name} on {side} {layer}, not {rule[1]} {rule[2]}")
        if rule[0] == ("spill_",):
            y = microns(block, (box.yMin() + box.yMax()) // 2)
            if not bands["street"][0] <= y <= bands["street"][1]:
                fail(f"pin {name} at y {y:.2f} lies outside the street")
        counts[rule[1]] = counts.get(rule[1], 0) + 1
    print("pins " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            iterm = inst.findITerm("CLK")
        else:
            inputs = [t for t in inst.getITerms() if t.isInputSignal()]
            if len(inputs) != 1:
                return ""
            iterm = inputs[0]
    return ""


def next_loads(net):
    # The scan inputs of a net, through port buffers and repair buffers.
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and pin == "SI":
                found.append(inst)
            elif master.startswith(("BUF", "HB")):
                output = [t for t in inst.getITerms() if t.isOutputSignal()][0]
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def reaches_port(net, port):
    pending = [net]
    while pending:
        current = pending.pop()
        if any(b.getName() == port for b in current.getBTerms()):
            return True
        for iterm in current.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                output = [t for t in iterm.getInst().getITerms() if t.isOutputSignal()][0]
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return False


def check_chains(block, settings):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    other = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
    if other:
        fail(f"{len(other)} flops are not scan flops, such as {other[0]}")
    expected = []
    for entry in settings["SCAN_CHAINS"].split():
        clock, count = entry.split(":")
        expected += [clock] * int(count)
    seen = set()
    for chain, clock in enumerate(expected):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"chain {chain}: no scan_in[{chain}]")
            continue
        members = []
        loads = next_loads(port.getNet())
        while len(loads) == 1 and loads[0].getName() not in seen:
            flop = loads[0]
            seen.add(flop.getName())
            members.append(flop)
            qn = flop.findITerm("QN").getNet()
            if qn is None:
                break
            loads = next_loads(qn)
        if len(loads) > 1:
            fail(f"chain {chain} forks after {len(members)} flops")
        if not members:
            fail(f"chain {chain} has no flops")
            continue
        last = members[-1]
        if not reaches_port(last.findITerm("QN").getNet(), f"scan_out[{chain}]"):
            fail(f"chain {chain} does not end on scan_out[{chain}]")
        if "first_stage" in last.getName():
            fail(f"chain {chain} ends on synchronizer stage {last.getName()}")
        clocks = {clock_root(flop.findITerm("CLK")) for flop in members}
        if clocks != {clock}:
            fail(f"chain {chain} runs on {' '.join(sorted(clocks))}, not {clock} alone")
        enables = {flop.findITerm("SE").getNet().getName() if flop.findITerm("SE").getNet() else "" for flop in members}
        print(f"chain {chain}: {len(members)} flops on {' '.join(sorted(clocks))}")
        for index, flop in enumerate(members[:-1]):
            if "first_stage" in flop.getName():
                follower = members[index + 1]
                d_net = follower.findITerm("D").getNet()
                if d_net is None or not feeds(flop.findITerm("QN").getNet(), d_net):
                    fail(f"synchronizer stage {flop.getName()} shifts into {follower.getName()}, not its next stage")
        if "" in enables:
            fail(f"chain {chain} has flops without a scan enable")
    unchained = len(flops) - len(seen)
    if unchained:
        fail(f"{unchained} scan flops are on no chain")


def feeds(source, target, depth=4):
    nets = [source]
    for _ in range(depth):
        if target in nets:
            return True
        following = []
        for net in nets:
            for iterm in net.getITerms():
                if iterm.isInputSignal() and not iterm.getInst().getMaster().isSequential():
                    following += [t.getNet() for t in iterm.getInst().getITerms()
                                  if t.isOutputSignal() and t.getNet() is not None]
        nets = following
    return target in nets


def check_layers(block):
    top = LAYER_ORDER.index(SETTINGS["MAX_ROUTING_LAYER"])
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    layer = via.getTopLayer()
                if layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > top:
                    fail(f"supply net {net.getName()} has shapes on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > top:
                    fail(f"net {net.getName()} is routed on {layer.getName()}")
                    break


def main(path):
    if not os.path.exists(path):
        print(f"check_floorplan: FAIL, no database {path}")
        return 1
    settings = flow_settings()
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if os.environ.get("CHECK_FLOORPLAN_EDIT"):
        scope = {}
        exec(open(os.environ["CHECK_FLOORPLAN_EDIT"]).read(), scope)
        scope["edit"](block)
    halo = (block.micronsToDbu(float(settings["MACRO_ROWS_HALO_X"])),
            block.micronsToDbu(float(settings["MACRO_ROWS_HALO_Y"])))
    check_settings(settings)
    check_utilization(block)
    check_macros(block, halo)
    check_pins(block, geometry_bands(settings["FLOORPLAN_DIR"]))
    check_chains(block, settings)
    check_layers(block)
    for failure in failures:
        print("FAIL " + failure)
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} problems) on {path}")
    return 1 if failures else 0


# To plant a fault, CHECK_FLOORPLAN_SETTINGS may name a file of "VARIABLE: value" lines that
# override the flow's settings, and CHECK_FLOORPLAN_EDIT a Python file whose edit(block)
# changes the database before the checks.
if __name__ == "__main__":
    arguments = [a for a in sys.argv[1:] if a != "--"]
    if len(arguments) != 1:
        sys.exit("usage: openroad -python -exit scripts/check_floorplan.py -- DATABASE")
    sys.exit(main(arguments[0]))
