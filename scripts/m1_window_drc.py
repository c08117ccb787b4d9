#!/usr/bin/env python3
"""Runs the kit's Metal1 rules on one window of a layout and names the shapes behind each M1.b marker.

    python3 scripts/m1_window_drc.py --gds 6_final.gds --window "x1 y1 x2 y2" --out DIR [--odb 6_final.odb]

Exits 1 when the window holds an M1.b marker, and 2 when a step cannot run.
"""

import argparse
import json
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = "libs.tech/klayout/tech/drc/ihp-sg13g2.drc"
MARGIN = 2.0
NEAR = 0.2


def fail(message):
    print(f"m1_window_drc: {message}", file=sys.stderr)
    sys.exit(2)


def clip(gds, window, path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    x1, y1, x2, y2 = window
    box = db.DBox(x1 - MARGIN, y1 - MARGIN, x2 + MARGIN, y2 + MARGIN)
    clipped = layout.cell(layout.clip(top.cell_index(), box))
    name = top.name
    top.name = name + "_full"
    clipped.name = name
    options = db.SaveLayoutOptions()
    options.add_cell(clipped.cell_index())
    layout.write(path, options)
    return name


def run_deck(gds, top, report, log, threads, mode):
    deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", DECK)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"topcell={top}", "-rd", f"run_mode={mode}", "-rd", f"threads={threads}",
               "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_offgrid=true",
               "-rd", "no_angle=true", "-rd", "no_pin=true", "-rd", "no_forbidden=true",
               "-rd", "tables=metal1"]
    with open(log + ".cmd", "w") as out:
        out.write(" ".join(command) + "\n")
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the deck ended with code {result.returncode}, see {log}")
    if not os.path.exists(report):
        fail(f"the deck wrote no report {report}")
    with open(log) as text:
        if "Executing rule M1.b" not in text.read():
            fail(f"rule M1.b was not run, see {log}")


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    counts = {}
    markers = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        if category != "M1.b":
            continue
        for value in item.iter("value"):
            text = value.text or ""
            if not text.startswith("edge-pair:"):
                fail(f"unread marker value {text!r}")
            numbers = text.split(":", 1)[1]
            for mark in "()/;,|<>":
                numbers = numbers.replace(mark, " ")
            xs = [float(v) for v in numbers.split()[0::2]]
            ys = [float(v) for v in numbers.split()[1::2]]
            markers.append([min(xs), min(ys), max(xs), max(ys)])
    return counts, markers


def attribute(markers_path, odb_path, out_path):
    import odb

    with open(markers_path) as text:
        markers = json.load(text)
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    boxes = [[round((v + sign * NEAR) * dbu) for v, sign in zip(m, (-1, -1, 1, 1))] for m in markers]
    x1 = min(b[0] for b in boxes)
    y1 = min(b[1] for b in boxes)
    x2 = max(b[2] for b in boxes)
    y2 = max(b[3] for b in boxes)
    found = [[] for _ in markers]

    def touch(layer, rect, owner):
        if layer is None or layer.getName() != "Metal1":
            return
        for index, box in enumerate(boxes):
            if rect.xMin() <= box[2] and rect.xMax() >= box[0] and rect.yMin() <= box[3] and rect.yMax() >= box[1]:
                shape = [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]
                found[index].append([owner, shape])

    # routed wires and vias
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = piece.point.x(), piece.point.y()
                    for part in via.getBoxes():
                        rect = odb.Rect(part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                        touch(part.getTechLayer(), rect, f"net {net.getName()} {via.getName()}")
                else:
                    touch(shape.getTechLayer(), shape.getBox(), f"net {net.getName()} wire")

    # pins and obstructions of the cells
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMax() < x1 or box.xMin() > x2 or box.yMax() < y1 or box.yMin() > y2:
            continue
        master = inst.getMaster()
        width, height = master.getWidth(), master.getHeight()
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            raise ValueError(f"{inst.getName()} has orientation {orient}")
        flip_x = orient in ("MY", "R180")
        flip_y = orient in ("MX", "R180")

        def place(geometry):
            x1, x2 = geometry.xMin(), geometry.xMax()
            y1, y2 = geometry.yMin(), geometry.yMax()
            if flip_x:
                x1, x2 = width - x2, width - x1
            if flip_y:
                y1, y2 = height - y2, height - y1
            return odb.Rect(box.xMin() + x1, box.yMin() + y1, box.xMin() + x2, box.yMin() + y2)

        label = f"{inst.getName()} ({master.getName()})"
        for mterm in master.getMTerms():
            iterm = inst.findITerm(mterm.getName())
            net = iterm.getNet() if iterm else None
            net_name = net.getName() if net else "unconnected"
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    rect = place(geometry)
                    touch(geometry.getTechLayer(), rect, f"{label} pin {mterm.getName()} net {net_name}")
        for geometry in master.getObstructions():
            touch(geometry.getTechLayer(), place(geometry), f"{label} obstruction")

    with open(out_path, "w") as out:
        json.dump(found, out, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--window", required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--odb", help="database of the layout, to name the shapes at each marker")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mode", default="flat", choices=["flat", "deep", "tiling"])
    args = parser.parse_args()

    window = [float(v) for v in args.window.split()]
    if len(window) != 4:
        fail("the window needs four numbers")
    os.makedirs(args.out, exist_ok=True)

    # clip and check
    clipped = os.path.join(args.out, "window.gds")
    top = clip(args.gds, window, clipped)
    report = os.path.join(args.out, "metal1.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    run_deck(clipped, top, report, os.path.join(args.out, "metal1.log"), args.threads, args.mode)
    counts, markers = read_markers(report)
    for category in sorted(counts):
        print(f"rule {category}: {counts[category]} markers in the clip")

    # markers in the window proper
    x1, y1, x2, y2 = window
    inside = [m for m in markers if m[0] >= x1 and m[1] >= y1 and m[2] <= x2 and m[3] <= y2]
    print(f"M1.b: {len(inside)} markers in window {args.window}, {len(markers) - len(inside)} in the margin")

    # shapes at each marker
    owners = [[] for _ in inside]
    if args.odb and inside:
        markers_path = os.path.join(args.out, "markers.json")
        owners_path = os.path.join(args.out, "owners.json")
        with open(markers_path, "w") as out:
            json.dump(inside, out)
        if os.path.exists(owners_path):
            os.remove(owners_path)
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__)]
        environment = dict(os.environ, M1_WINDOW_MARKERS=markers_path, M1_WINDOW_ODB=args.odb,
                           M1_WINDOW_OWNERS=owners_path)
        with open(os.path.join(args.out, "owners.log"), "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment)
        if result.returncode != 0 or not os.path.exists(owners_path):
            fail("naming the shapes failed, see owners.log")
        with open(owners_path) as text:
            owners = json.load(text)

    for marker, shapes in zip(inside, owners + [[]] * (len(inside) - len(owners))):
        print("M1.b at ({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*marker))
        for owner, shape in shapes:
            print("    {}  ({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(owner, *shape))

    sys.exit(1 if inside else 0)


if __name__ == "__main__":
    if "M1_WINDOW_MARKERS" in os.environ:
        attribute(os.environ["M1_WINDOW_MARKERS"], os.environ["M1_WINDOW_ODB"], os.environ["M1_WINDOW_OWNERS"])
    else:
        main()
