import argparse
import os
import re
import sys
from collections import defaultdict

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
DIRECTIONS = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT", "FEEDTHRU": "INOUT",
              "OUTPUT TRISTATE": "OUTPUT"}
# Wire opcodes of the database, without their flag bits
OPCODE_MASK = 0x1F
OPCODE_PATH = 0
OPCODE_X = 4
OPCODE_Y = 5
OPCODE_RECT = 14
SHOWN = 8


class CheckError(Exception):
    pass


# LEF ABSTRACT
def read_lef(path):
    macros = []
    units = None
    state = "library"
    pin = None
    layer = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]

            def unparsed():
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")

            if state == "library":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and line.endswith(";"):
                    continue
                if line == "UNITS":
                    state = "units"
                elif keyword == "MACRO" and len(words) == 2:
                    macros.append({"name": words[1], "size": None, "pins": {}, "obstructions": defaultdict(list)})
                    state = "macro"
                elif line == "END LIBRARY":
                    state = "done"
                else:
                    unparsed()
            elif state == "units":
                match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                elif line == "END UNITS":
                    state = "library"
                else:
                    unparsed()
            elif state == "macro":
                macro = macros[-1]
                match = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line)
                if match:
                    macro["size"] = (float(match.group(1)), float(match.group(2)))
                elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and line.endswith(";"):
                    continue
                elif keyword == "ORIGIN" and re.fullmatch(r"ORIGIN 0(\.0*)? 0(\.0*)? ;", line):
                    continue
                elif keyword == "PIN" and len(words) == 2:
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                    pin_name = words[1]
                    state = "pin"
                elif line == "OBS":
                    layer = None
                    state = "obstruction"
                elif line == f"END {macro['name']}":
                    state = "library"
                else:
                    unparsed()
            elif state == "pin":
                match = re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU|OUTPUT TRISTATE) ;", line)
                if match:
                    pin["direction"] = DIRECTIONS[match.group(1)]
                elif re.fullmatch(r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG|SCAN|RESET|TIEOFF) ;", line):
                    pin["use"] = words[1]
                elif keyword == "SHAPE" and line.endswith(";"):
                    continue
                elif line == "PORT":
                    layer = None
                    state = "port"
                elif line == f"END {pin_name}":
                    state = "macro"
                else:
                    unparsed()
            elif state in ("port", "obstruction"):
                match = re.fullmatch(r"LAYER (\S+) ;", line)
                rect = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if match:
                    layer = match.group(1)
                elif rect and layer:
                    box = tuple(float(value) for value in rect.groups())
                    box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                    if state == "port":
                        pin["shapes"].append((layer, box))
                    else:
                        macros[-1]["obstructions"][layer].append(box)
                elif line == "END":
                    state = "pin" if state == "port" else "macro"
                else:
                    unparsed()
            else:
                unparsed()
    if state != "done":
        raise CheckError(f"{path}: ends inside {state}, without END LIBRARY")
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} macros, expected one")
    if macros[0]["size"] is None:
        raise CheckError(f"{path}: macro {macros[0]['name']} has no SIZE")
    macros[0]["units"] = units
    return macros[0]


# DESIGN
def read_design(arguments):
    database = odb.dbDatabase.create()
    if arguments.odb:
        if not os.path.isfile(arguments.odb):
            raise CheckError(f"no database {arguments.odb}")
        odb.read_db(database, arguments.odb)
    else:
        for path in [arguments.tech_lef, arguments.def_file]:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        odb.read_lef(database, arguments.tech_lef)
        odb.read_def(database.getTech(), arguments.def_file)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError("the design could not be read")
    return chip.getBlock()


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


# Every metal shape of the signal and supply wiring, as (layer, box, net). Patch rectangles
# are not given by the wire path iterator, so they are read from the wire's opcodes.
def routed_shapes(block):
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator = odb.dbWirePathItr()
    layers = {layer.getId(): layer for layer in block.getTech().getLayers()}
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if wire is not None:
            iterator.begin(wire)
            while iterator.getNextPath(path):
                while iterator.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                        x, y = shape.getViaXY()
                        for layer, box in via_boxes(via, x, y):
                            yield layer, box, name
                    else:
                        yield shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), name

            opcodes = [wire.getOpcode(index) & OPCODE_MASK for index in range(wire.length())]
            for index, opcode in enumerate(opcodes):
                if opcode != OPCODE_RECT:
                    continue
                if index < 3 or opcodes[index - 3:index] != [OPCODE_PATH, OPCODE_X, OPCODE_Y]:
                    raise CheckError(f"net {name}: unparsed patch rectangle at opcode {index} "
                                     f"(opcodes before it {opcodes[max(0, index - 6):index]})")
                layer = layers.get(wire.getData(index - 3))
                if layer is None:
                    raise CheckError(f"net {name}: patch rectangle on unknown layer id {wire.getData(index - 3)}")
                x, y = wire.getData(index - 2), wire.getData(index - 1)
                dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
                yield layer, (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)), name

        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for layer, shape in via_boxes(via, x, y):
                        yield layer, shape, name
                else:
                    yield box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), name


# COVERAGE
# Obstructions are binned on a coarse grid, and a shape that no single rectangle holds is cut
# by every rectangle that touches it until nothing or an uncovered piece is left.
class Cover:
    BIN = 10000

    def __init__(self, boxes):
        self.boxes = boxes
        self.bins = defaultdict(list)
        for box in boxes:
            for key in self.keys(box):
                self.bins[key].append(box)

    def keys(self, box):
        for i in range(int(box[0] // self.BIN), int(box[2] // self.BIN) + 1):
            for j in range(int(box[1] // self.BIN), int(box[3] // self.BIN) + 1):
                yield i, j

    def near(self, box):
        found = {}
        for key in self.keys(box):
            for candidate in self.bins.get(key, ()):
                found[id(candidate)] = candidate
        return found.values()

    def covers(self, box):
        candidates = [c for c in self.near(box) if c[0] < box[2] and c[2] > box[0] and c[1] < box[3] and c[3] > box[1]]
        if any(c[0] <= box[0] and c[1] <= box[1] and c[2] >= box[2] and c[3] >= box[3] for c in candidates):
            return True
        pieces = [box]
        for cut in candidates:
            remaining = []
            for piece in pieces:
                remaining += subtract(piece, cut)
            pieces = remaining
            if not pieces:
                return True
        return False


def subtract(piece, cut):
    x1, y1, x2, y2 = piece
    if cut[0] >= x2 or cut[2] <= x1 or cut[1] >= y2 or cut[3] <= y1:
        return [piece]
    left = []
    if cut[0] > x1:
        left.append((x1, y1, cut[0], y2))
    if cut[2] < x2:
        left.append((cut[2], y1, x2, y2))
    middle_x1, middle_x2 = max(x1, cut[0]), min(x2, cut[2])
    if cut[1] > y1:
        left.append((middle_x1, y1, middle_x2, cut[1]))
    if cut[3] < y2:
        left.append((middle_x1, cut[3], middle_x2, y2))
    return left


def main():
    parser = argparse.ArgumentParser(prog="check_abstract.py")
    parser.add_argument("--lef", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--tech-lef", default=TECH_LEF, help="read with --def")
    parser.add_argument("--top-layer", default="M5", help="highest routing layer of the level")
    parser.add_argument("--tolerance-nm", type=float, default=1.0)
    arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    results = []

    def verdict(ok, text, details=(), total=None):
        results.append(ok)
        print(("pass  " if ok else "FAIL  ") + text)
        details = list(details)
        for detail in details[:SHOWN]:
            print("        " + detail)
        total = len(details) if total is None else total
        if total > SHOWN:
            print(f"        and {total - SHOWN} more")

    try:
        if not os.path.isfile(arguments.lef):
            raise CheckError(f"no LEF {arguments.lef}")
        macro = read_lef(arguments.lef)
        block = read_design(arguments)
        tech = block.getTech()
        dbu = block.getDbUnitsPerMicron()
        tolerance = arguments.tolerance_nm * dbu / 1000.0
        top = tech.findLayer(arguments.top_layer)
        if top is None or top.getRoutingLevel() == 0:
            raise CheckError(f"{arguments.top_layer} is no routing layer")
        top_level = top.getRoutingLevel()
        die = block.getDieArea()
        origin = (die.xMin(), die.yMin())

        def to_dbu(box):
            return tuple(value * dbu for value in box)

        def layer_of(name):
            layer = tech.findLayer(name)
            if layer is None:
                raise CheckError(f"{arguments.lef}: layer {name} is not in the technology")
            return layer

        # MACRO AND SIZE
        verdict(macro["name"] == block.getName(), f"macro {macro['name']} for design {block.getName()}")
        if macro["units"] is not None and macro["units"] != dbu:
            verdict(False, f"LEF units {macro['units']} per um, database {dbu}")
        width, height = to_dbu(macro["size"])
        verdict(abs(width - die.dx()) <= tolerance and abs(height - die.dy()) <= tolerance,
                f"size: LEF {macro['size'][0]:g} x {macro['size'][1]:g} um, die {die.dx() / dbu:g} x "
                f"{die.dy() / dbu:g} um")

        # PINS
        design_pins = {}
        for term in block.getBTerms():
            shapes = [(box.getTechLayer().getName(),
                       (box.xMin() - origin[0], box.yMin() - origin[1], box.xMax() - origin[0], box.yMax() - origin[1]))
                      for pin in term.getBPins() for box in pin.getBoxes()]
            design_pins[term.getName()] = {"direction": DIRECTIONS.get(term.getIoType(), term.getIoType()),
                                           "use": term.getSigType(), "shapes": shapes}
        lef_pins = macro["pins"]
        signals = sum(1 for pin in design_pins.values() if pin["use"] not in ("POWER", "GROUND"))
        missing = sorted(set(design_pins) - set(lef_pins))
        extra = sorted(set(lef_pins) - set(design_pins))
        verdict(not missing and not extra,
                f"pin names: {len(design_pins) - len(missing)} of {len(design_pins)} design pins in the LEF "
                f"({signals} signal, {len(design_pins) - signals} supply), {len(extra)} not in the design",
                [f"missing {name}" for name in missing] + [f"not in the design {name}" for name in extra])
        common = sorted(set(design_pins) & set(lef_pins))
        wrong = [f"{name}: LEF {lef_pins[name]['direction']} {lef_pins[name]['use']}, design "
                 f"{design_pins[name]['direction']} {design_pins[name]['use']}" for name in common
                 if (lef_pins[name]["direction"], lef_pins[name]["use"])
                 != (design_pins[name]["direction"], design_pins[name]["use"])]
        verdict(not wrong, f"pin directions and use: {len(common) - len(wrong)} of {len(common)} agree", wrong)

        layers_wrong = []
        shapes_wrong = []
        for name in common:
            design_shapes = design_pins[name]["shapes"]
            lef_shapes = [(layer, to_dbu(box)) for layer, box in lef_pins[name]["shapes"]]
            if sorted({layer for layer, _ in design_shapes}) != sorted({layer for layer, _ in lef_shapes}):
                layers_wrong.append(f"{name}: LEF on {' '.join(sorted({l for l, _ in lef_shapes})) or 'no layer'}, "
                                    f"design on {' '.join(sorted({l for l, _ in design_shapes})) or 'no layer'}")
                continue

            def matched(shape, others):
                return any(layer == shape[0] and all(abs(a - b) <= tolerance for a, b in zip(box, shape[1]))
                           for layer, box in others)

            unmatched = [shape for shape in design_shapes if not matched(shape, lef_shapes)]
            unmatched_lef = [shape for shape in lef_shapes if not matched(shape, design_shapes)]
            if unmatched or unmatched_lef or len(design_shapes) != len(lef_shapes):
                first = (unmatched or design_shapes or [("", (0, 0, 0, 0))])[0]
                other = (unmatched_lef or lef_shapes or [("", (0, 0, 0, 0))])[0]
                shapes_wrong.append(f"{name}: design {first[0]} ({' '.join(f'{v / dbu:g}' for v in first[1])}), "
                                    f"LEF {other[0]} ({' '.join(f'{v / dbu:g}' for v in other[1])}), "
                                    f"{len(design_shapes)} and {len(lef_shapes)} shapes")
        verdict(not layers_wrong, f"pin layers: {len(common) - len(layers_wrong)} of {len(common)} agree", layers_wrong)
        verdict(not shapes_wrong, f"pin shapes within {arguments.tolerance_nm:g} nm: "
                                  f"{len(common) - len(layers_wrong) - len(shapes_wrong)} of "
                                  f"{len(common) - len(layers_wrong)} pins agree", shapes_wrong)

        # OBSTRUCTIONS
        covers = {}
        above = []
        for name, boxes in macro["obstructions"].items():
            layer = layer_of(name)
            if layer.getRoutingLevel() > top_level:
                above.append(f"LEF obstruction on {name}")
            covers[name] = Cover([tuple(v + d for v, d in zip(to_dbu(box), (-tolerance, -tolerance,
                                                                             tolerance, tolerance)))
                                  for box in boxes])
        for name, pin in lef_pins.items():
            for layer_name, _ in pin["shapes"]:
                if layer_of(layer_name).getRoutingLevel() > top_level:
                    above.append(f"LEF pin {name} on {layer_name}")
                    break

        counts = defaultdict(int)
        uncovered = defaultdict(int)
        examples = defaultdict(list)
        routed_above = 0
        for layer, box, net in routed_shapes(block):
            level = layer.getRoutingLevel()
            if level == 0:
                continue
            name = layer.getName()
            counts[name] += 1
            if level > top_level:
                routed_above += 1
                if routed_above <= SHOWN:
                    above.append(f"net {net} on {name}")
                continue
            shifted = (box[0] - origin[0], box[1] - origin[1], box[2] - origin[0], box[3] - origin[1])
            if name not in covers or not covers[name].covers(shifted):
                uncovered[name] += 1
                if uncovered[name] <= SHOWN:
                    examples[name].append(f"net {net} ({' '.join(f'{v / dbu:g}' for v in shifted)})")
        for layer in tech.getLayers():
            level = layer.getRoutingLevel()
            if level == 0 or level > top_level:
                continue
            name = layer.getName()
            verdict(not uncovered[name], f"obstruction {name}: {len(macro['obstructions'].get(name, []))} rectangles "
                                         f"cover {counts[name] - uncovered[name]} of {counts[name]} routed shapes",
                    examples[name], uncovered[name])
        lef_above = len(above) - min(routed_above, SHOWN)
        verdict(not above, f"above {arguments.top_layer}: {routed_above} routed shapes and {lef_above} LEF shapes",
                above, routed_above + lef_above)
    except CheckError as error:
        verdict(False, str(error))

    print("CHECK PASS" if all(results) else "CHECK FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
