#!/usr/bin/env python3
"""Splice the changed nets' wiring of an ECO routing round into the round's DEF.

The round's DEF holds every unchanged net with its wiring, and the changed nets without any, or, for launching
nets kept in the keep mode, with the part of their 1.0 wire that the router completes. The scratch session
(eco/held_route.tcl) held the unchanged nets as special wiring and routed the changed nets; this script copies each
changed net's entry, wiring included, from the scratch DEF into the round's DEF, together with any via that the
router made and any routing rule that the scratch session gave the changed nets. Held nets that the scratch session released, because their metal shut a changed net's pin in, are
listed in RELEASED and replaced too. Every changed and released net must come back routed, and nothing else of
the round's DEF is altered.

    splice.py ROUND_DEF ROUND_NETS SCRATCH_DEF RELEASED OUT_DEF
"""

import re
import sys


def sections(lines, name):
    """Return (start, end) line indices of a DEF section, end being the 'END name' line."""
    start = end = None
    for i, line in enumerate(lines):
        if start is None and re.match(rf"^{name}\s+\d+\s*;", line):
            start = i
        elif start is not None and line.strip() == f"END {name}":
            end = i
            break
    if start is None or end is None:
        raise SystemExit(f"splice: no {name} section")
    return start, end


def entries(lines, start, end):
    """Split a section body into entries: each begins with '- NAME' and ends with a line ending in ';'."""
    found = []
    current = None
    for i in range(start + 1, end):
        stripped = lines[i].strip()
        if current is None:
            if not stripped:
                continue
            match = re.match(r"^-\s+(\S+)", stripped)
            if not match:
                raise SystemExit(f"splice: unparsed line {i + 1}: {stripped[:80]}")
            current = [match.group(1), i]
        if stripped.endswith(";"):
            found.append((current[0], current[1], i + 1))
            current = None
    if current is not None:
        raise SystemExit(f"splice: entry {current[0]} is not closed")
    return found


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    round_def, round_nets, scratch_def, released_path, out_def = sys.argv[1:]
    base = open(round_def).read().split("\n")
    scratch = open(scratch_def).read().split("\n")
    changed = [name for name in open(round_nets).read().split() if name]
    released = [name for name in open(released_path).read().split() if name]

    # Vias that the router made in the scratch session
    base_vias = sections(base, "VIAS") if any(l.startswith("VIAS ") for l in base) else None
    scratch_vias = sections(scratch, "VIAS") if any(l.startswith("VIAS ") for l in scratch) else None
    new_vias = []
    if scratch_vias:
        known = set()
        if base_vias:
            known = {name for name, _, _ in entries(base, *base_vias)}
        for name, first, last in entries(scratch, *scratch_vias):
            if name not in known:
                new_vias.append(scratch[first:last])

    # The changed nets' entries, each with wiring
    routed = {}
    for name, first, last in entries(scratch, *sections(scratch, "NETS")):
        routed[name] = scratch[first:last]
    missing = [name for name in changed + released if name not in routed]
    if missing:
        raise SystemExit(f"splice: {len(missing)} changed nets missing from the scratch DEF, such as {missing[:5]}")
    wired = ("+ ROUTED", "+ FIXED")
    unrouted = [name for name in changed + released if not any(word in line for line in routed[name] for word in wired)]
    if unrouted:
        raise SystemExit(f"splice: {len(unrouted)} changed nets came back without wiring, such as {unrouted[:5]}")

    start, end = sections(base, "NETS")
    out = base[:start + 1]
    replaced = 0
    rerouted = 0
    wanted = set(changed)
    again = set(released)
    previous = start + 1
    for name, first, last in entries(base, start, end):
        out.extend(base[previous:first])
        if name in wanted:
            out.extend(routed[name])
            replaced += 1
        elif name in again:
            if not any(word in line for line in base[first:last] for word in wired):
                raise SystemExit(f"splice: released net {name} has no wiring in the round's DEF")
            out.extend(routed[name])
            rerouted += 1
        else:
            out.extend(base[first:last])
        previous = last
    out.extend(base[previous:])
    if replaced != len(wanted) or rerouted != len(again):
        raise SystemExit(f"splice: {replaced} of {len(wanted)} changed and {rerouted} of {len(again)} released nets "
                         "found in the round's DEF")

    # Routing rules that the scratch session made for the changed nets
    if any(l.startswith("NONDEFAULTRULES ") for l in scratch):
        known = set()
        if any(l.startswith("NONDEFAULTRULES ") for l in out):
            known = {name for name, _, _ in entries(out, *sections(out, "NONDEFAULTRULES"))}
        rules = [scratch[first:last] for name, first, last in entries(scratch, *sections(scratch, "NONDEFAULTRULES"))
                 if name not in known]
        if rules:
            if not known:
                raise SystemExit("splice: the scratch session made routing rules, and the round's DEF has no "
                                 "NONDEFAULTRULES section to take them")
            rstart, rend = sections(out, "NONDEFAULTRULES")
            count = int(re.match(r"^NONDEFAULTRULES\s+(\d+)", out[rstart]).group(1)) + len(rules)
            out[rstart] = re.sub(r"^NONDEFAULTRULES\s+\d+", f"NONDEFAULTRULES {count}", out[rstart])
            out = out[:rend] + [line for rule in rules for line in rule] + out[rend:]

    if new_vias:
        if base_vias is None:
            raise SystemExit("splice: the router made vias, and the round's DEF has no VIAS section to take them")
        vstart, vend = sections(out, "VIAS")
        count = int(re.match(r"^VIAS\s+(\d+)", out[vstart]).group(1)) + len(new_vias)
        out[vstart] = re.sub(r"^VIAS\s+\d+", f"VIAS {count}", out[vstart])
        out = out[:vend] + [line for via in new_vias for line in via] + out[vend:]

    with open(out_def, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {replaced} changed and {rerouted} released nets routed into {out_def}, {len(new_vias)} new vias")


if __name__ == "__main__":
    main()
