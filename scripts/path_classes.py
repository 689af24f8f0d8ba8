#!/usr/bin/env python3
# Worst paths by class from a sign-off run's timing reports

import argparse
import re
import sys
from pathlib import Path

MODES = ["func_A", "func_B", "scan_shift"]
CHECKS = [("setup", "SS", "max"), ("hold", "FF", "min"), ("hold", "SS", "min")]
MACRO_CELLS = re.compile(r"fakeram|fakeregfile")


def fail(message):
    print(f"path_classes: FAIL, {message}", flush=True)
    sys.exit(1)


def path_class(start, end, bounded):
    both = start + " " + end
    if "scan_in" in both or "scan_out" in both or end.endswith("/SI") or end.endswith("/SE"):
        return "scan"
    if end in bounded or end.rsplit("/", 1)[0] in bounded:
        return "crossing under a max-delay bound"
    if "s_axi" in both or "cfg_irq" in both:
        return "AXI ports against cfg_clk"
    if "coef_" in start.split("/")[0] or "coef_" in end.split("/")[0] or "u_coef." in both:
        return "coefficient ports and buffer"
    if "u_macro" in start:
        return "SRAM macro to its read register"
    if "u_lane" in end or "u_corr" in end:
        return "correlator lanes"
    if "u_solver" in end:
        return "solver"
    if "fe_" in both or "u_capture" in end:
        return "front-end ports and capture"
    return "scheduler, clocks and configuration"


# Collect the endpoints of every max-delay bound
def read_bounds(constraints):
    text = Path(constraints).read_text().replace("\\\n", " ")
    bounded = set()
    for line in text.splitlines():
        if not line.startswith("set_max_delay"):
            continue
        # Bounds from the scan inputs have no -to and belong to the scan class
        target = line.split(" -to ", 1)
        if len(target) < 2:
            continue
        bounded.update(re.findall(r"\{([^{}]+)\}", target[1]))
    return bounded


# Read every endpoint's slack of one check
def read_slacks(table, kind):
    rows = []
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) < 7:
                fail(f"short slack line in {table}: {line.strip()}")
            rows.append((float(fields[4]), fields[2], fields[3], fields[5], fields[6]))
    if not rows:
        fail(f"no {kind} slack lines in {table}")
    rows.sort()
    return rows


# Split a path report into paths with their stages
def read_paths(report):
    text = Path(report).read_text()
    paths = []
    for block in text.split("\nStartpoint: ")[0:]:
        if "slack" not in block:
            continue
        block = block if block.startswith("Startpoint: ") else "Startpoint: " + block
        lines = block.splitlines()
        start = lines[0].split("Startpoint: ")[1].strip()
        start_clock = re.search(r"clocked by (\S+?)\)", lines[0] + lines[1])
        end_line = next(i for i, line in enumerate(lines) if line.startswith("Endpoint: "))
        end = lines[end_line].split("Endpoint: ")[1].strip()
        end_clock = re.search(r"clock (\S+?)\)|clocked by (\S+?)\)", lines[end_line] + lines[end_line + 1])
        slack = float(re.search(r"(-?\d+\.\d+)\s+slack", block).group(1))
        arrival = next(i for i, line in enumerate(lines) if "data arrival time" in line)
        start_name = start.split(" ")[0]
        first = next((i for i, line in enumerate(lines) if start_name in line and "/" in line and i > end_line),
                     end_line)
        stages = []
        for line in lines[first + 1:arrival]:
            match = re.match(r"\s+(?:\d+\s+\S+\s+)?\S+\s+(-?\d+\.\d+)\s+\S+\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if match:
                stages.append((float(match.group(1)), match.group(2), match.group(3)))
        macro = any(MACRO_CELLS.search(line) for line in lines[:arrival])
        paths.append({
            "start": start_name, "end": end.split(" ")[0], "slack": slack, "stages": stages, "macro": macro,
            "start_clock": start_clock.group(1) if start_clock else "-",
            "end_clock": next((group for group in end_clock.groups() if group), "-") if end_clock else "-",
        })
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()
    timing = Path(args.timing)

    for mode in MODES:
        for check, corner, kind in CHECKS:
            folder = timing / mode / corner
            print(f"path_classes: reading {folder}", file=sys.stderr, flush=True)
            table = folder / "sta.tsv"
            report = folder / f"{check}.rpt"
            constraints = folder / "effective.sdc"
            for path in (table, report, constraints):
                if not path.is_file():
                    fail(f"{path} is missing")
            bounded = read_bounds(constraints) if kind == "max" else set()
            slacks = read_slacks(table, kind)
            paths = read_paths(report)
            by_end = {}
            for path in paths:
                by_end.setdefault(path["end"], path)

            print(f"\n{mode} {check} at {corner}: worst {args.worst} paths")
            for slack, _, _, end_pin, start_pin in slacks[:args.worst]:
                end_name = end_pin.rsplit("/", 1)[0] if "/" in end_pin else end_pin
                detail = by_end.get(end_name)
                label = path_class(start_pin, end_pin, bounded)
                print(f"  {slack * 1000:+7.1f} ps  {start_pin} -> {end_pin}  [{label}]")
                if detail is None:
                    print("           stages: not in the path report")
                    continue
                largest = sorted(detail["stages"], reverse=True)[:3]
                stage_text = ", ".join(f"{pin} ({cell}) {delay * 1000:.1f}" for delay, pin, cell in largest)
                estimate = "  (through a typical-only SRAM view: estimate)" if detail["macro"] else ""
                print(f"           clocks {detail['start_clock']} -> {detail['end_clock']}; "
                      f"largest stages (ps): {stage_text}{estimate}")

            print(f"{mode} {check} at {corner}: worst slack by class")
            worst = {}
            for slack, _, _, end_pin, start_pin in slacks:
                label = path_class(start_pin, end_pin, bounded)
                if label not in worst:
                    worst[label] = (slack, start_pin, end_pin)
            for label, (slack, start_pin, end_pin) in sorted(worst.items(), key=lambda item: item[1][0]):
                print(f"  {slack * 1000:+7.1f} ps  {label:38s} {start_pin} -> {end_pin}")


if __name__ == "__main__":
    main()
