#!/usr/bin/env python3
"""Cut each kept launching net's wire off the scan input that it used to feed.

In the keep mode of the ECO the launching net of each delay cell keeps its 1.0 wire, so that its neighbours keep
the coupling that it gave them. That wire still lands on the scan input, which now belongs to the delayed net. This
script removes, from the net's routing in the round's DEF, the pieces that touch the scan input's pin shapes: vias
onto the pin, patches on it, and wire segments that lie wholly on it. The router then completes the net to the delay
cell's input (eco/held_route.tcl), and trims any longer piece that still touches the pin.

    cut_landings.py ROUND_DEF LANDINGS OUT_DEF
"""

import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from splice import entries, sections  # noqa: E402

POINT = re.compile(r"\( (\d+|\*) (\d+|\*)(?: \d+)? \)")
PATCH_MARGIN = 10


def read_landings(path):
    landings = {}
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("net\t"):
            raise SystemExit(f"cut_landings: {path} has no header")
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            if not line:
                continue
            net, shapes = line.split("\t")
            boxes = []
            for shape in shapes.split(";"):
                fields = shape.split()
                if len(fields) != 5:
                    raise SystemExit(f"cut_landings: unparsed shape on line {number} of {path}: {shape}")
                boxes.append((fields[0], *map(int, fields[1:])))
            landings[net] = boxes
    return landings


def inside(x, y, boxes, layers, margin=0):
    return any(layer in layers and x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin
               for layer, x0, y0, x1, y1 in boxes)


def on_pin(statement, boxes):
    """True when a routing statement touches the scan input's pin shapes and is to be removed."""
    fields = statement.split()
    layer = fields[1]
    points = POINT.findall(statement)
    if not points or "*" in points[0]:
        raise SystemExit(f"cut_landings: unparsed routing statement: {statement}")
    x0, y0 = int(points[0][0]), int(points[0][1])
    if "RECT" in statement:
        return layer in ("M1", "M2") and inside(x0, y0, boxes, ("M1", "M2", "V1"), PATCH_MARGIN)
    if len(points) == 1:
        if layer == "M1":
            return inside(x0, y0, boxes, ("M1", "M2", "V1"))
        if layer == "M2":
            return inside(x0, y0, boxes, ("M2",))
        return False
    if layer in ("M1", "M2") and len(points) == 2:
        x1 = x0 if points[1][0] == "*" else int(points[1][0])
        y1 = y0 if points[1][1] == "*" else int(points[1][1])
        return inside(x0, y0, boxes, (layer,)) and inside(x1, y1, boxes, (layer,))
    return False


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    round_def, landings_path, out_def = sys.argv[1:]
    lines = open(round_def).read().split("\n")
    landings = read_landings(landings_path)
    start, end = sections(lines, "NETS")
    out = lines[:start + 1]
    previous = start + 1
    cut = untouched = pieces = 0
    found = set()
    for name, first, last in entries(lines, start, end):
        out.extend(lines[previous:first])
        previous = last
        entry = lines[first:last]
        if name not in landings:
            out.extend(entry)
            continue
        found.add(name)
        routed = [i for i, line in enumerate(entry) if line.strip().startswith(("+ ROUTED", "NEW"))]
        if not routed:
            raise SystemExit(f"cut_landings: kept net {name} has no wire")
        head = entry[:routed[0]]
        statements = [entry[i].strip().rstrip(";").strip() for i in routed]
        statements = [s.replace("+ ROUTED ", "NEW ", 1) for s in statements]
        kept = [s for s in statements if not on_pin(s, landings[name])]
        removed = len(statements) - len(kept)
        if not kept:
            raise SystemExit(f"cut_landings: the whole wire of {name} lies on its scan input")
        pieces += removed
        cut += 1 if removed else 0
        untouched += 0 if removed else 1
        kept[0] = "+ ROUTED " + kept[0][len("NEW "):]
        body = ["      " + s for s in kept]
        body[-1] += " ;"
        out.extend(head + body)
    out.extend(lines[previous:])
    missing = set(landings) - found
    if missing:
        raise SystemExit(f"cut_landings: {len(missing)} kept nets are not in {round_def}, such as {sorted(missing)[:5]}")
    with open(out_def, "w") as handle:
        handle.write("\n".join(out))
    print(f"cut_landings: {cut} kept nets cut off their scan input ({pieces} pieces removed), {untouched} left for "
          f"the router to trim")


if __name__ == "__main__":
    main()
