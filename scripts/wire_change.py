#!/usr/bin/env python3
"""How much of a release's routed wire an ECO layout no longer has.

For every regular net present in both DEFs, the wire segments of the release are compared, layer by layer and
track by track, with those of the ECO; the length of release wire that no ECO segment of the same net covers is the
net's removed wire. Vias and patches are not counted. The report gives the total, the number of nets that lost
more than 1 um and the largest losses. It is a report: it fails only on a DEF that it cannot read.

    wire_change.py RELEASE_DEF ECO_DEF [--top N]
"""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_wires(path):
    """{net: {(layer, 'h'|'v', track): [(start, end), ...]}} of the NETS section's routed segments, and the DEF unit."""
    nets = {}
    unit = None
    name = None
    text = []
    inside = False

    def close():
        tracks = defaultdict(list)
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", " ".join(text))[1:]:
            fields = statement.split()
            if not fields or "RECT" in statement:
                continue
            layer = fields[0]
            found = POINT.findall(statement)
            if len(found) < 2:
                continue
            points = []
            last = None
            for x, y in found[:2]:
                if (x == "*" or y == "*") and last is None:
                    raise SystemExit(f"wire_change: unparsed wire of {name} in {path}: {statement.strip()[:80]}")
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(point)
                last = point
            (x0, y0), (x1, y1) = points
            if y0 == y1 and x0 != x1:
                tracks[(layer, "h", y0)].append((min(x0, x1), max(x0, x1)))
            elif x0 == x1 and y0 != y1:
                tracks[(layer, "v", x0)].append((min(y0, y1), max(y0, y1)))
        nets[name] = tracks

    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if name is not None:
                    close()
                name = stripped.split()[1].replace("\\", "")
                text = [stripped]
            elif name is not None:
                text.append(stripped)
        if name is not None:
            close()
    if unit is None or not inside:
        raise SystemExit(f"wire_change: {path} has no UNITS line or no NETS section")
    return nets, unit


def uncovered(spans, cover):
    total = 0
    cover = sorted(cover)
    for start, end in spans:
        current = start
        for cover_start, cover_end in cover:
            if cover_end <= current or cover_start >= end:
                continue
            if cover_start > current:
                total += cover_start - current
            current = max(current, cover_end)
            if current >= end:
                break
        if current < end:
            total += end - current
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release_def")
    parser.add_argument("eco_def")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()
    release, unit = read_wires(args.release_def)
    eco, eco_unit = read_wires(args.eco_def)
    if unit != eco_unit:
        raise SystemExit("wire_change: the two DEFs have different units")
    losses = []
    for net, tracks in release.items():
        if net not in eco:
            continue
        removed = sum(uncovered(spans, eco[net].get(key, [])) for key, spans in tracks.items())
        if removed:
            losses.append((removed / unit, net))
    losses.sort(reverse=True)
    total = sum(loss for loss, _ in losses)
    print(f"wire-change: {args.release_def} against {args.eco_def}")
    print(f"wire-change: {len(release)} release nets, {sum(1 for n in release if n in eco)} in both")
    print(f"wire-change: {total:.0f} um of release wire removed over {len(losses)} nets, "
          f"{sum(1 for loss, _ in losses if loss > 1.0)} nets losing more than 1 um")
    for loss, net in losses[:args.top]:
        print(f"wire-change:   {loss:8.2f} um  {net}")
    print(f"FIGURE wire_removed_um {total:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
