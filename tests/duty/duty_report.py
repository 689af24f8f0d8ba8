#!/usr/bin/env python3
# Static duty error of the clock roots, by stage

import csv
import re
import sys
from pathlib import Path

NAME = "duty_static"
HALF_PERIOD = {"clk_pll_a": 452.112, "clk_smp_a": 1017.2525}
LIMIT = {"core": 452.112, "smp": 1017.2525, "cfg": 904.224}
POINT_NAME = {"core": "core root", "smp": "sample root", "cfg": "cfg_clk port"}
INVERTING = re.compile(r"^(INV|NAND|NOR|AOI|OAI|XNOR)")
REGISTER = re.compile(r"^(DFF|SDF)")


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"no table at {path}")
    rows = list(csv.DictReader(path.open(), delimiter="\t"))
    if not rows:
        fail(f"{path} is empty")
    chains = {}
    for row in rows:
        try:
            point, index, pin, cell = row["point"], int(row["index"]), row["pin"], row["cell"]
            tag, transition, arrival = row["tag"], row["transition"], float(row["arrival_ps"])
        except (KeyError, TypeError, ValueError):
            fail(f"unreadable row in {path}: {row}")
        pins = chains.setdefault(point, {})
        pins.setdefault(index, {"pin": pin, "cell": cell, "arrivals": {}})["arrivals"][transition] = (tag, arrival)
    for point in LIMIT:
        if point not in chains:
            fail(f"{path} has no chain for the {POINT_NAME[point]}")
    return {point: [pins[index] for index in sorted(pins)] for point, pins in chains.items()}


def errors(chain):
    # Walk back from the end, flipping the sense at each inverting cell's output, and stop at a register's clock pin
    sense = 0
    found = []
    for position in range(len(chain) - 1, -1, -1):
        entry = chain[position]
        if entry["pin"].endswith("/CLK") and REGISTER.match(entry["cell"]):
            break
        if set(entry["arrivals"]) != {"r", "f"}:
            fail(f"{entry['pin']} lacks a rising or falling arrival")
        rise_transition, fall_transition = ("r", "f") if sense == 0 else ("f", "r")
        rise_tag, rise_at = entry["arrivals"][rise_transition]
        fall_tag, fall_at = entry["arrivals"][fall_transition]
        offset = 0.0
        if fall_tag.endswith("v"):
            offset = HALF_PERIOD[fall_tag[:-1]]
        found.append((entry, fall_at - offset - rise_at, rise_at))
        pin_name = entry["pin"].rsplit("/", 1)[-1]
        is_output = position > 0 and chain[position - 1]["pin"].rsplit("/", 1)[0] == entry["pin"].rsplit("/", 1)[0]
        if is_output and INVERTING.match(entry["cell"]) and pin_name in ("Y", "QN"):
            sense ^= 1
    found.reverse()
    return found


def main():
    if len(sys.argv) < 2:
        fail("usage: duty_report.py TABLE ...")
    for name in sys.argv[1:]:
        path = Path(name)
        chains = read_table(path)
        print(f"{NAME}: {path.stem}")
        for point in LIMIT:
            rows = errors(chains[point])
            print(f"  {POINT_NAME[point]}: rising arrival {rows[-1][2]:.2f} ps, falling minus rising "
                  f"{rows[-1][1]:+.2f} ps, shortest pulse {LIMIT[point] - abs(rows[-1][1]):.3f} ps "
                  f"against {LIMIT[point]:.3f} ps")
            previous = None
            for entry, error, _ in rows:
                step = error if previous is None else error - previous
                print(f"    {entry['pin']:48s} {entry['cell']:26s} {error:+7.2f} {step:+7.2f}")
                previous = error


if __name__ == "__main__":
    main()
