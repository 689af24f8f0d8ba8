#!/usr/bin/env python3
"""Fix the kept launching nets' 1.0 wire in place for a routing round of the local mode, or give it back to the router.

In the local mode of the ECO each launching net keeps its 1.0 wire, cut off the scan input that it used to feed
(eco/cut_landings.py), and the router completes it to the delay cell. Left as ordinary wiring, that wire is the
router's to change, and on some nets it moved metal that neighbours coupled to in 1.0. This script marks the wire
FIXED, so that the router keeps it and only adds the connection to the delay cell, except for the pieces that the
router must be free to change:

- pieces on M1 to M3 within MARGIN of the scan input's old pin shapes, which a new net now reaches (with SPLIT
  above 0, only the last SPLIT of a straight wire that ends there); a piece on M4 or above stays fixed, even where
  the router leaves its end open, so that its neighbours keep its coupling;
- pieces on M1 and M2 over a cell that the ECO added (a delay cell or a spare), whose own shapes 1.0 did not have
  to avoid.

    fix_kept.py fix ROUND_DEF LANDINGS CELL_LEF... -- OUT_DEF
    fix_kept.py release ROUND_DEF OUT_DEF

'release' turns every FIXED regular wire back into ROUTED once the rounds are done, as 1.0 had none.
"""

import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cut_landings import POINT, inside, read_landings  # noqa: E402
from splice import entries, sections  # noqa: E402

MARGIN = 60
SPLIT = 0
NEW_CELLS = ("eco_hold_", "spare_")
CELL_LAYERS = ("M1", "M2", "V1", "VIA12", "VIA23")
PIN_LAYERS = ("M1", "M2", "V1", "M3")
ACCESS_LAYERS = ("M1", "M2", "M3")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def lef_sizes(paths, dbu):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (round(float(fields[1]) * dbu), round(float(fields[3]) * dbu))
    return sizes


def new_cell_boxes(lines, sizes):
    start, end = sections(lines, "COMPONENTS")
    boxes = []
    for line in lines[start + 1:end]:
        match = COMPONENT.match(line)
        if not match or not match.group(1).startswith(NEW_CELLS):
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise SystemExit(f"fix_kept: no size for {master} in the cell LEFs")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((int(x), int(y), int(x) + width, int(y) + height))
    return boxes


def bins_of(boxes, size):
    index = {}
    for box in boxes:
        for bx in range(box[0] // size, box[2] // size + 1):
            for by in range(box[1] // size, box[3] // size + 1):
                index.setdefault((bx, by), []).append(box)
    return index


def points(statement):
    found = POINT.findall(statement)
    if not found or "*" in found[0]:
        raise SystemExit(f"fix_kept: unparsed routing statement: {statement}")
    x0, y0 = int(found[0][0]), int(found[0][1])
    result = [(x0, y0)]
    if len(found) > 1 and "RECT" not in statement:
        x1 = x0 if found[1][0] == "*" else int(found[1][0])
        y1 = y0 if found[1][1] == "*" else int(found[1][1])
        result.append((x1, y1))
    return result


def over_new_cell(statement, layer, index, size):
    pts = points(statement)
    tail = statement.split(")")[-1].split()
    via = tail[0] if tail and "RECT" not in statement else ""
    if layer not in CELL_LAYERS and via not in CELL_LAYERS:
        return False
    x0 = min(p[0] for p in pts) - MARGIN
    x1 = max(p[0] for p in pts) + MARGIN
    y0 = min(p[1] for p in pts) - MARGIN
    y1 = max(p[1] for p in pts) + MARGIN
    for bx in range(x0 // size, x1 // size + 1):
        for by in range(y0 // size, y1 // size + 1):
            for box in index.get((bx, by), ()):
                if box[0] <= x1 and box[2] >= x0 and box[1] <= y1 and box[3] >= y0:
                    return True
    return False


def split(statement, layer, pts, boxes):
    """Split a straight wire that ends at the scan input: (fixed part, routed part), or None."""
    if SPLIT <= 0 or len(pts) != 2 or "RECT" in statement or statement.split(")")[-1].strip():
        return None
    near = [inside(x, y, boxes, PIN_LAYERS, MARGIN) for x, y in pts]
    if near[0] == near[1]:
        return None
    far, end = (pts[0], pts[1]) if near[1] else (pts[1], pts[0])
    length = abs(end[0] - far[0]) + abs(end[1] - far[1])
    if length <= 2 * SPLIT:
        return None
    step_x = (end[0] > far[0]) - (end[0] < far[0])
    step_y = (end[1] > far[1]) - (end[1] < far[1])
    cut = (end[0] - step_x * SPLIT, end[1] - step_y * SPLIT)

    def wire(a, b):
        second = f"( * {b[1]} )" if a[0] == b[0] else f"( {b[0]} * )"
        return f"NEW {layer} ( {a[0]} {a[1]} ) {second}"

    return wire(far, cut), wire(cut, end)


def fix(round_def, landings_path, lefs, out_def):
    lines = open(round_def).read().split("\n")
    units = [line for line in lines[:200] if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        raise SystemExit(f"fix_kept: {round_def} has no UNITS line")
    dbu = int(units[0].split()[3])
    boxes = new_cell_boxes(lines, lef_sizes(lefs, dbu))
    size = 2000
    index = bins_of(boxes, size)
    landings = read_landings(landings_path)
    start, end = sections(lines, "NETS")
    out = lines[:start + 1]
    previous = start + 1
    counts = {"nets": 0, "fixed": 0, "routed": 0, "split": 0, "cells": 0}
    for name, first, last in entries(lines, start, end):
        out.extend(lines[previous:first])
        previous = last
        entry = lines[first:last]
        if name not in landings:
            out.extend(entry)
            continue
        routed_lines = [i for i, line in enumerate(entry)
                        if line.strip().startswith(("+ ROUTED", "+ FIXED", "NEW"))]
        if not routed_lines:
            out.extend(entry)
            continue
        head = entry[:routed_lines[0]]
        statements = []
        for i in routed_lines:
            text = entry[i].strip().rstrip(";").strip()
            for prefix in ("+ ROUTED ", "+ FIXED "):
                if text.startswith(prefix):
                    text = "NEW " + text[len(prefix):]
            statements.append(text)
        fixed, routed = [], []
        for statement in statements:
            layer = statement.split()[1]
            pts = points(statement)
            if over_new_cell(statement, layer, index, size):
                routed.append(statement)
                counts["cells"] += 1
                continue
            if layer in ACCESS_LAYERS and any(inside(x, y, landings[name], PIN_LAYERS, MARGIN) for x, y in pts):
                parts = split(statement, layer, pts, landings[name])
                if parts:
                    fixed.append(parts[0])
                    routed.append(parts[1])
                    counts["split"] += 1
                else:
                    routed.append(statement)
                continue
            fixed.append(statement)
        counts["nets"] += 1
        counts["fixed"] += len(fixed)
        counts["routed"] += len(routed)
        body = []
        for keyword, group in (("+ FIXED ", fixed), ("+ ROUTED ", routed)):
            if group:
                body.append(keyword + group[0][len("NEW "):])
                body.extend(group[1:])
        body = ["      " + line for line in body]
        body[-1] += " ;"
        out.extend(head + body)
    out.extend(lines[previous:])
    with open(out_def, "w") as handle:
        handle.write("\n".join(out))
    print(f"fix_kept: {counts['nets']} kept nets, {counts['fixed']} pieces fixed, {counts['routed']} left to the "
          f"router ({counts['split']} wires split at the scan input, {counts['cells']} over new cells)")


def release(round_def, out_def):
    lines = open(round_def).read().split("\n")
    start, end = sections(lines, "NETS")
    changed = 0
    for i in range(start + 1, end):
        if "+ FIXED " in lines[i]:
            lines[i] = lines[i].replace("+ FIXED ", "+ ROUTED ")
            changed += 1
    with open(out_def, "w") as handle:
        handle.write("\n".join(lines))
    print(f"fix_kept: {changed} fixed wires given back as routed")


def main():
    args = sys.argv[1:]
    if args[:1] == ["fix"] and "--" in args and len(args) >= 6:
        cut = args.index("--")
        fix(args[1], args[2], args[3:cut], args[cut + 1])
    elif args[:1] == ["release"] and len(args) == 3:
        release(args[1], args[2])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
