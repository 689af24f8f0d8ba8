#!/usr/bin/env python3
# Damaged copies of netlists and parasitics, for the checks' bad runs

import argparse
import json
import re
import sys


def say(message):
    print(f"damage: {message}", flush=True)


# Every RVT and LVT cell becomes its SLVT twin
def slvt(text):
    text, count = re.subn(r"\b(\w+_ASAP7_75t)_(?:L|R)\b", r"\1_SL", text)
    say(f"{count} cells moved to SLVT")
    return text


# Every tenth standard cell gets a twin, which adds about a tenth to the cell area
def grow(text):
    lines = text.split("\n")
    out = []
    added = 0
    for index, line in enumerate(lines):
        out.append(line)
        match = re.match(r"^(\s*)(\w+_ASAP7_75t_(?:L|R|SL))\s+(\\\S+|\w+)\s*\((.*)$", line)
        if match and index % 10 == 0:
            out.append(f"{match.group(1)}{match.group(2)} damage_twin_{added} ();")
            added += 1
    say(f"{added} cells added")
    return "\n".join(out)


# Hold the root clock gates open, as if their enables were stuck
def gates_open(text):
    count = 0

    def open_gate(match):
        nonlocal count
        count += 1
        return re.sub(r"\.ENA\s*\([^)]*\)", ".ENA(1'b1)", match.group(0))

    text = re.sub(r"ICG\w+\s+\\?u_clocks\.u_\w+_gate\.\S+\s*\(.*?\);", open_gate, text, flags=re.S)
    say(f"{count} root clock gates held open")
    return text


# Make the leaf clock net with the most register pins two hundred times as resistive
def slow_clock_net(text):
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", text, flags=re.M))
    best = None
    for match in re.finditer(r"^\*D_NET\s+\*?(\S+)\s+\S+\n(.*?)^\*END", text, flags=re.S | re.M):
        name = names.get(match.group(1), match.group(1))
        sinks = len(re.findall(r"^\*I\s+\S+:CLK\s+I", match.group(2), flags=re.M))
        if "clknet" in name and sinks and (best is None or sinks > best[0]):
            best = (sinks, name, match)
    if best is None:
        raise SystemExit("damage: no leaf clock net found")
    sinks, name, match = best
    body = match.group(2)
    section = re.search(r"^\*RES\n(.*)", body, flags=re.S | re.M)
    if not section:
        raise SystemExit(f"damage: clock net {name} has no resistances")
    slowed = re.sub(r"^(\d+\s+\S+\s+\S+\s+)(\S+)$", lambda item: item.group(1) + f"{float(item.group(2)) * 200:g}",
                    section.group(1), flags=re.M)
    say(f"clock net {name} with {sinks} register pins made two hundred times as resistive")
    start = match.start(2) + section.start(1)
    return text[:start] + slowed + text[start + len(section.group(1)):]


# The worst endpoint of func_A at FF that is no scan connection ends 1 ps worse
def hold_table(text):
    lines = text.split("\n")
    header = lines[0].split("\t")
    rows = [line.split("\t") for line in lines[1:] if line]
    mode, corner, endpoint, slack, scan = (header.index(name) for name in
                                           ("mode", "corner", "endpoint", "slack_ps", "scan"))
    candidates = [row for row in rows if row[mode] == "func_A" and row[corner] == "FF" and row[scan] == "0"]
    if not candidates:
        raise SystemExit("damage: no func_A FF endpoint in the hold table")
    victim = min(candidates, key=lambda row: float(row[slack]))
    victim[slack] = f"{float(victim[slack]) - 1.0:.4f}"
    say(f"{victim[endpoint]} 1 ps worse at func_A FF")
    return "\n".join(["\t".join(header)] + ["\t".join(row) for row in rows]) + "\n"


# The worst setup of func_B at SS becomes 3 ps worse
def setup_report(text):
    data = json.loads(text)
    name = "setup_slack_func_B_SS_ns"
    if name not in data.get("figures", {}):
        raise SystemExit(f"damage: the report gives no {name}")
    data["figures"][name] -= 0.003
    say(f"{name} 3 ps worse")
    return json.dumps(data, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["slvt", "grow", "gates-open", "slow-clock", "hold-table", "setup-report"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    change = {"slvt": slvt, "grow": grow, "gates-open": gates_open, "slow-clock": slow_clock_net, "hold-table": hold_table,
              "setup-report": setup_report}[args.kind]
    text = open(args.source).read()
    with open(args.target, "w") as handle:
        handle.write(change(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
