#!/usr/bin/env python3
"""Whole-die rule check of a level's GDS: the flow's ASAP7 KLayout deck on every window, and gaps at short edges.

Sign-off's drc check runs the flow's deck on a draw of 10 um windows (36 of them or a fifth of the die,
whichever is more), and that deck's spacing rules on M1 to M3 drop every marker that touches an edge of
36 nm or less. This check runs the deck's rules from M1 to V9 on the whole die (a copy of the deck's set-up
and of those sections, written into the work folder and run flat in tiles of 20 um), and
scripts/drc_gaps.drc measures every gap below 18 nm on M1 to M3 whatever the edge lengths (rule names M1.GAP to M3.GAP). The deck's
front-end rules (WELL to V0, the layers inside the kit's cells) are left to sign-off's windows: on the whole
partition one of them had not ended after 30 minutes.

It judges the same rules as sign-off: every rule of the deck except those that the kit's cells, their
abutment and the platform's supply grid break in any block, and the wire rules that the technology LEF
does not give the router (listed in UNJUDGED below, as 'signoff help decks' describes them). Their markers
are counted and printed, and not judged.

Every line of the result starts with 'pass', 'FAIL' or 'note'. It exits 1 on any judged marker, and on
anything that keeps it from judging: a missing tool, file or rule, a deck that stops, a report that
can't be read.

    full_drc.py --gds GDS --work FOLDER [--router FILE]

--router takes the router's violations, either its own report (detailed_route -output_drc, with a box for
each) or sign-off's routing/violations.txt (a point for each, 'RULE/LAYER: NETS at X Y um'), and counts the
markers of each rule that lie within 0.1 um of one. A point stands at a violation's middle, so a long
short's ends lie beyond it.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
GAPS = ROOT / "scripts" / "drc_gaps.drc"
GAP_RULES = ["M1.GAP", "M2.GAP", "M3.GAP"]
TIME_OUT = 3 * 3600
NEAR_UM = 0.1

# Rules counted and not judged, by family.
UNJUDGED = {
    "the kit's cells, their abutment and the vias onto their pins":
        "GATE.ACTIVE.S.4 GATE.S.1 LIG.LISD.S.7 LIG.S.4-5 LIG.SDT.S.8 NSELECT.W.1 PSELECT.W.1 V0.S.1 V1.S.4 "
        "M1.S.2 M1.S.4-5 M1.S.6".split(),
    "wire rules that the technology LEF does not give the router":
        [f"M{n}.S.{rule}" for n in range(4, 8) for rule in (3, 4, 5)]
        + [f"M{n}.{rule}" for n in (8, 9) for rule in ("S.3", "S.6", "S.7", "S.8", "W.2", "W.3", "W.4")]
        + ["V8.M8.EN.1", "V8.M9.EN.2"],
    "the platform's supply grid: via arrays under wide straps, and the ring":
        [f"V{n}.M{n + 1}.AUX.2" for n in range(1, 8)] + ["M5.W.2"],
}


def deck_path():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow) / "platforms" / "asap7" / "drc" / "asap7.lydrc"


def rule_name(name, description):
    """The rule of a report category. Some of the deck's outputs lack a comma between name and text, so
    that the name is the rule twice followed by the text; one has a blank name."""
    text = name.strip() or (description or "").strip()
    head = text.split(" : ")[0].strip()
    half = len(head) // 2
    if len(head) % 2 == 0 and head[:half] == head[half:]:
        head = head[:half]
    if not re.fullmatch(r"[A-Za-z0-9_.\-]+", head):
        raise ValueError(f"can't read a rule name from category {name!r} ({description!r})")
    return head


def deck_text(deck):
    """The deck's script, out of its XML wrapper."""
    text = ET.parse(deck).getroot().findtext("text")
    if not text:
        raise ValueError(f"{deck}: no script in the macro")
    return text


def without_grid(text):
    """The deck's script up to its grid section, which runs only when the deck's OFFGRID switch is on."""
    grid = re.search(r"^#\s+ONGRID", text, re.M)
    if not grid or not re.search(r"^OFFGRID = false", text, re.M):
        raise ValueError("can't find the deck's section ONGRID, or its OFFGRID switch is on")
    return text[:grid.start()]


def back_end(text):
    """The deck's set-up and its rules from M1 to V9, without the front-end layers (WELL to V0), whose
    rules did not end in 30 minutes on the whole partition, and without the grid section."""
    text = without_grid(text)
    marks = [re.search(pattern, text, re.M) for pattern in (r"^###\s+WELL$", r"^###\s+M1$")]
    if not all(marks) or not marks[0].start() < marks[1].start():
        raise ValueError("can't find the deck's sections WELL and M1 in that order")
    text = text[:marks[0].start()] + text[marks[1].start():]
    # The deck runs hierarchically, where one enclosure rule of V1 had not ended after 15 minutes on the
    # partition on one thread. Flat in tiles of 20 um on 12 threads, the whole partition takes minutes.
    # A marker across a tile's edge may count once in each tile.
    for old, new in ((r"^tiles\(1000\.um\)$", "tiles(20.um)"), (r"^deep$", "# deep: flat, in tiles"),
                     (r"^threads\(8\)$", "threads(12)")):
        text, count = re.subn(old, new, text, flags=re.M)
        if count != 1:
            raise ValueError(f"can't find the deck's set-up line {old}")
    return text


def deck_rules(text):
    """The rule names that a deck script writes."""
    text = re.sub(r"^\s*#.*$", "", text, flags=re.M)
    names = set()
    for match in re.finditer(r'\.output\(\s*"([^"]*)"\s*(?:,\s*"([^"]*)"|"([^"]*)")', text):
        first, text, joined = match.groups()
        if joined is not None:
            names.add(rule_name(first + joined, ""))
        else:
            names.add(rule_name(first, text))
    if len(names) < 100:
        raise ValueError(f"read only {len(names)} rule names from the deck")
    return names


def numbers(text):
    return [float(each) for each in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def placer(gds):
    """A function that gives every placement of a cell in the top cell, as transformations in um."""
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds}: {len(tops)} top cells")
    known = {}

    def placements(name):
        if name not in known:
            cell = layout.cell(name)
            known[name] = []
            if cell is not None:
                found = tops[0].begin_instances_rec()
                found.targets = [cell.cell_index()]
                while not found.at_end():
                    known[name].append(found.dtrans() * found.inst_dtrans())
                    found.next()
        return known[name]
    return placements


def read_report(path, placements):
    """{rule: [(x0, y0, x1, y1)]} in the top cell's um, and the set of rules that have a category."""
    root = ET.parse(path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{path}: no categories or items")
    rules = {}
    for category in categories.findall("category"):
        rules[category.findtext("name")] = rule_name(category.findtext("name") or "", category.findtext("description"))
    found = {rule: [] for rule in rules.values()}
    for item in items.findall("item"):
        key = (item.findtext("category") or "").strip()
        if key.startswith("'") and key.endswith("'"):
            key = key[1:-1]
        if key not in rules:
            raise ValueError(f"{path}: an item of unknown category {key!r}")
        cell = item.findtext("cell")
        values = [value.text or "" for value in item.iter("value")]
        points = [number for value in values for number in numbers(value.split(":", 1)[-1])]
        if not points or len(points) % 2:
            raise ValueError(f"{path}: can't read the place of an item of {key}: {values}")
        xs, ys = points[0::2], points[1::2]
        box = (min(xs), min(ys), max(xs), max(ys))
        if cell == root.findtext("top-cell"):
            found[rules[key]].append(box)
        else:
            # The deck runs hierarchically: a marker inside a cell holds for every placement of it.
            placed = placements(cell)
            if not placed:
                raise ValueError(f"{path}: an item of {key} in cell {cell!r}, which the top cell does not place")
            for trans in placed:
                moved = trans * db.DBox(*box)
                found[rules[key]].append((moved.left, moved.bottom, moved.right, moved.top))
    return found, set(rules.values())


def read_router(path):
    """Places of the router's violations: boxes from its own report (detailed_route -output_drc), or
    points from sign-off's routing/violations.txt."""
    text = Path(path).read_text()
    boxes = []
    if "violation type:" in text:
        entries = text.count("violation type:")
        for match in re.finditer(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer \S+", text):
            boxes.append(tuple(float(each) for each in match.groups()))
        if len(boxes) != entries:
            raise ValueError(f"{path}: read {len(boxes)} boxes for {entries} violations")
        return boxes
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"\S.*?: .* at (-?[\d.]+) (-?[\d.]+) um", line)
        if not match:
            raise ValueError(f"{path}:{number}: expected 'RULE/LAYER: NETS at X Y um', read {line!r}")
        x, y = float(match.group(1)), float(match.group(2))
        boxes.append((x, y, x, y))
    return boxes


def near(marker, grid):
    x0, y0, x1, y1 = marker
    for gx in range(int((x0 - NEAR_UM) // 1), int((x1 + NEAR_UM) // 1) + 1):
        for gy in range(int((y0 - NEAR_UM) // 1), int((y1 + NEAR_UM) // 1) + 1):
            for bx0, by0, bx1, by1 in grid.get((gx, gy), ()):
                if bx0 - NEAR_UM <= x1 and x0 <= bx1 + NEAR_UM and by0 - NEAR_UM <= y1 and y0 <= by1 + NEAR_UM:
                    return True
    return False


def run_klayout(script, gds, report, log):
    # KLayout takes a relative report path from the script's folder.
    report = report.resolve()
    command = ["klayout", "-b", "-r", str(script), "-rd", f"in_gds={gds.resolve()}", "-rd", f"report_file={report}"]
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIME_OUT).returncode
    if status != 0 or not report.exists():
        raise RuntimeError(f"{script.name} stopped (exit {status}); see {log}")
    return time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--router", type=Path)
    args = parser.parse_args()

    failures = 0
    try:
        if shutil.which("klayout") is None:
            raise RuntimeError("klayout is not on PATH")
        deck = deck_path()
        for path in (deck, GAPS, args.gds) + ((args.router,) if args.router else ()):
            if not path.is_file():
                raise RuntimeError(f"missing file {path}")
        text = deck_text(deck)
        unjudged = {rule: reason for reason, rules in UNJUDGED.items() for rule in rules}
        if missing := sorted(set(unjudged) - deck_rules(without_grid(text))):
            raise RuntimeError(f"the deck has no rules {missing} of the unjudged list")
        text = back_end(text)
        expected = deck_rules(text)
        args.work.mkdir(parents=True, exist_ok=True)
        for old in args.work.glob("*"):
            if old.is_file():
                old.unlink()
        copy = args.work / "back_end.drc"
        copy.write_text(f"# Written by scripts/full_drc.py from {deck}: its set-up and its rules from M1 to V9.\n" + text)
        print(f"note  {args.gds}: the flow's deck {deck} from M1 to V9 ({len(expected)} rules) "
              f"and {GAPS.relative_to(ROOT)}, on the whole die; the front-end rules (WELL to V0) are not run")
        took = run_klayout(copy, args.gds, args.work / "deck.lyrdb", args.work / "deck.log")
        print(f"note  the deck took {took / 60:.1f} min")
        took = run_klayout(GAPS, args.gds, args.work / "gaps.lyrdb", args.work / "gaps.log")
        print(f"note  the gap rules took {took / 60:.1f} min")
        placements = placer(args.gds)
        found, reported = read_report(args.work / "deck.lyrdb", placements)
        if missing := sorted(expected - reported):
            raise RuntimeError(f"the deck's report lacks the rules {missing}")
        gaps, reported = read_report(args.work / "gaps.lyrdb", placements)
        if missing := sorted(set(GAP_RULES) - reported):
            raise RuntimeError(f"the gap report lacks the rules {missing}")
        found.update(gaps)
        grid = None
        if args.router:
            grid = {}
            boxes = read_router(args.router)
            for box in boxes:
                for gx in range(int(box[0] // 1), int(box[2] // 1) + 1):
                    for gy in range(int(box[1] // 1), int(box[3] // 1) + 1):
                        grid.setdefault((gx, gy), []).append(box)
            print(f"note  {args.router}: {len(boxes)} router violations")
    except (RuntimeError, ValueError, subprocess.TimeoutExpired, ET.ParseError) as error:
        print(f"FAIL  can't judge: {error}")
        return 1

    judged = sorted(rule for rule in found if rule not in unjudged)
    with open(args.work / "markers.tsv", "w") as table:
        table.write("# rule\tjudged\tx0\ty0\tx1\ty1 (um)\n")
        for rule in sorted(found):
            for box in found[rule]:
                table.write(f"{rule}\t{'no' if rule in unjudged else 'yes'}\t" + "\t".join(f"{v:.4f}" for v in box) + "\n")
    clean = 0
    total = 0
    for rule in judged:
        markers = found[rule]
        if not markers:
            clean += 1
            continue
        failures += 1
        total += len(markers)
        places = "; ".join(f"({(b[0] + b[2]) / 2:.3f}, {(b[1] + b[3]) / 2:.3f})" for b in markers[:4])
        beside = ""
        if grid is not None:
            count = sum(near(marker, grid) for marker in markers)
            beside = f", {count} within {NEAR_UM} um of a router violation"
        print(f"FAIL  {rule}: {len(markers)} markers{beside}; first at {places} um")
    print(f"{'pass' if clean == len(judged) else 'note'}  {clean} of {len(judged)} judged rules have no marker")
    for reason, rules in UNJUDGED.items():
        counted = sum(len(found.get(rule, [])) for rule in rules)
        broken = sorted(rule for rule in rules if found.get(rule))
        print(f"note  not judged: {counted} markers in {len(broken)} rules ({', '.join(broken) or 'none'}): {reason}")
    verdict = "FAIL" if failures else "pass"
    print(f"{verdict}  whole die: {total} markers in {failures} judged rules; places in {args.work / 'markers.tsv'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
