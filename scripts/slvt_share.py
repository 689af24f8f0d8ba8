#!/usr/bin/env python3
# SLVT share of the final netlist

import argparse
import os
import re
import sys

LIMIT_PCT = 28.0
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACROS = re.compile(r"^(fakeram|fakeregfile)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


# Spare and ECO hold cells count as cells and are also shown apart, by name
ECO_GROUPS = {"spare": "spare_", "ECO hold": "eco_hold_"}


def count_cells(path):
    counts = {name: 0 for name in THRESHOLDS.values()}
    skipped = {"macro": 0, "physical": 0}
    groups = {group: {name: 0 for name in THRESHOLDS.values()} for group in ECO_GROUPS}
    for line in open(path):
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        instance = match.group(2).lstrip("\\")
        if MACROS.match(master):
            skipped["macro"] += 1
            continue
        if PHYSICAL.match(master):
            skipped["physical"] += 1
            continue
        kit = re.match(r"^\w+_ASAP7_75t_(SL|L|R)$", master)
        if not kit:
            raise ValueError(f"cell {master} is neither a kit cell nor a macro")
        counts[THRESHOLDS[kit.group(1)]] += 1
        for group, prefix in ECO_GROUPS.items():
            if instance.startswith(prefix):
                groups[group][THRESHOLDS[kit.group(1)]] += 1
    return counts, skipped, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    print(f"slvt: reading {args.netlist}", flush=True)
    if not os.path.isfile(args.netlist):
        print(f"FAIL: netlist not found: {args.netlist}")
        return 2
    try:
        counts, skipped, groups = count_cells(args.netlist)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print("FAIL: no standard cells in the netlist")
        return 2

    for name, count in counts.items():
        print(f"slvt: {name:4s} {count:7d} cells, {100.0 * count / total:5.1f}%")
    print(f"slvt: {skipped['macro']} macros and {skipped['physical']} tap, fill and decap cells not counted")
    for group, split in groups.items():
        print(f"slvt: of these, {sum(split.values())} {group} cells ("
              + ", ".join(f"{count} {name}" for name, count in split.items()) + ")")
    share = 100.0 * counts["SLVT"] / total
    status = 0
    if share > LIMIT_PCT:
        print(f"MISS: SLVT share {share:.2f}% is over {LIMIT_PCT:.0f}%")
        status = 1
    print(f"FIGURE slvt_share_pct {share:.2f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
