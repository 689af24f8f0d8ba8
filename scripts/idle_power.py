#!/usr/bin/env python3
# Idle power between rounds against full load

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HERE = Path(__file__).resolve().parent
LIMIT_PCT = 15.0
SIMULATION_LIMIT_S = 3600
ANNOTATED_PCT = 95.0
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
SETTLE_CYCLES = 16
MIN_IDLE_CYCLES = 32


class CheckError(Exception):
    pass


def say(message):
    print(f"idle_power: {message}", flush=True)


def run(command, log_path, env=None, limit=SIMULATION_LIMIT_S):
    say(" ".join(str(part) for part in command))
    lines = []
    process = subprocess.Popen([str(part) for part in command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, env=env, start_new_session=True)
    timer = threading.Timer(limit, os.killpg, (process.pid, signal.SIGKILL))
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
    code = process.wait()
    overran = not timer.is_alive()
    timer.cancel()
    if overran:
        raise CheckError(f"{command[0]} ran past {limit} s, see {log_path}")
    return code, lines


def figures(lines):
    found = {}
    for line in lines:
        match = re.match(r"^FIGURE\s+(\S+)\s+(\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


# Bench, its runs and the core clock periods from the design description
def read_bench(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    design = json.loads(path.read_text())
    bench = design.get("bench") or {}
    entries = bench.get("plusargs") or []
    if not bench.get("top") or not bench.get("files"):
        raise CheckError(f"{path} names no bench top and files")
    clocks = {clock["port"]: clock["period_ns"] for clock in design.get("clocks", [])}
    if "clk_pll_a" not in clocks or "clk_pll_b" not in clocks:
        raise CheckError(f"{path} gives no period for clk_pll_a and clk_pll_b")
    period = design["clocks"][0]["period_ns"]
    runs = {}
    for name in ("workload", "mode_b"):
        found = [entry for entry in entries if f"+test={name}" in entry.split()]
        if found:
            runs[name] = found[0].split() + [f"+period_ns={period}"]
    if "workload" not in runs:
        raise CheckError(f"{path} names no workload run")
    files = [ROOT / name for name in bench["files"]]
    periods = {"A": clocks["clk_pll_a"], "B": clocks["clk_pll_b"]}
    return bench["top"], files, runs, periods


# Simulate every threshold flavour with the kit's one set of models; names stay as the layout has them
def map_netlist(source, target):
    text = source.read_text()
    target.write_text(re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text))


def write_file_list(args, work, bench_top, bench_files):
    models = Path(args.kit_models)
    cells = sorted(models.glob("asap7sc7p5t_*.v")) + [models / "empty.v"]
    macros = sorted((ROOT / "rtl" / "models").glob("*.v"))
    map_netlist(Path(args.netlist), work / "netlist.v")
    sources = [HERE / "idle_power_harness.sv"] + bench_files + [work / "netlist.v"] + macros + cells
    for path in sources:
        if not path.is_file():
            raise CheckError(f"simulation source {path} not found")
    lines = [f"+define+BENCH_TOP={bench_top}"] + [str(path) for path in sources]
    (work / "files.f").write_text("\n".join(lines) + "\n")


# The simulator command comes from the make include, with the file list in place; run arguments go last.
def simulate(plusargs, work, name, extra=()):
    command = os.environ.get("SIM_COMMAND", "")
    if not command:
        raise CheckError("SIM_COMMAND is not set (run the check through make check-idle-power)")
    full = command + " " + " ".join(shlex.quote(part) for part in list(plusargs) + list(extra))
    code, lines = run(["sh", "-c", full], work / f"{name}.log")
    if code != 0:
        raise CheckError(f"the {name} run ended with code {code}, see {work / (name + '.log')}")
    return lines


def power(args, work, window, connections=None):
    name = window["name"]
    env = dict(os.environ, POWER_DEF=args.layout, POWER_SPEF=args.spef, POWER_SDC=window["sdc"],
               POWER_VCD=str(window["vcd"]), POWER_SCOPE="idle_power_harness/bench/dut",
               POWER_INSTANCES=str(window["cells"]))
    if connections:
        env["POWER_CONNECTIONS"] = str(connections)
    code, lines = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", HERE / "idle_power.tcl"],
                      work / f"{name}_power.log", env=env)
    if code != 0:
        raise CheckError(f"power of the {name} window failed, see {work / (name + '_power.log')}")
    groups = {}
    for line in lines:
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    counts = {match.group(1): int(match.group(2)) for line in lines
              for match in [re.match(r"^(vcd|unannotated)\s+(\d+)\s*$", line)] if match}
    if "vcd" not in counts or "unannotated" not in counts:
        raise CheckError(f"no activity annotation report for the {name} window")
    share = 100.0 * counts["vcd"] / max(1, counts["vcd"] + counts["unannotated"])
    say(f"{name}: {counts['vcd']} pins annotated from the dump, {counts['unannotated']} not ({share:.1f}%)")
    if share < ANNOTATED_PCT:
        raise CheckError(f"the {name} dump annotates {share:.1f}% of the pins, under {ANNOTATED_PCT:.0f}%")
    if "Total" not in groups:
        raise CheckError(f"no power total for the {name} window, see {work / (name + '_power.log')}")
    cells = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
    say(f"{name}: total {groups['Total'] * 1e3:.4f} mW, macros {groups.get('Macro', 0.0) * 1e3:.4f} mW, "
        f"standard cells {cells * 1e3:.4f} mW")
    for path in [window["cells"]] + ([connections] if connections else []):
        if not Path(path).is_file():
            raise CheckError(f"the {name} power run wrote no {path}")
    return {"cells": cells, "macros": groups.get("Macro", 0.0)}


def parallel(threads, tasks):
    results = [None] * len(tasks)
    errors = []

    def work(index):
        try:
            results[index] = tasks[index]()
        except CheckError as error:
            errors.append(error)

    for start in range(0, len(tasks), max(1, threads)):
        group = [threading.Thread(target=work, args=(index,)) for index in range(start, min(len(tasks), start + threads))]
        for thread in group:
            thread.start()
        for thread in group:
            thread.join()
    if errors:
        raise errors[0]
    return results


# Harness reports of one run: turn starts and frame ends with their rate mode, and bus writes
def harness_events(lines):
    events = {"rise": [], "frame": [], "write": [], "read": []}
    for line in lines:
        match = re.match(r"^harness: (transmit rise|frame ends) at (\S+) ns, mode ([AB])", line)
        if match:
            events["rise" if match.group(1) == "transmit rise" else "frame"].append((float(match.group(2)),
                                                                                    match.group(3)))
        match = re.match(r"^harness: bus (write|read) at (\S+) ns", line)
        if match:
            events[match.group(1)].append(float(match.group(2)))
    return events


# One turn from the middle of a round, from one transmit rise to the next
def middle_turn(rises, what):
    if len(rises) < 4:
        raise CheckError(f"{len(rises)} turns start in the {what}, too few to take one from the middle")
    middle = len(rises) // 2 - 1
    say(f"{what}: turn {middle + 1} of {len(rises)}, {rises[middle]:.1f} to {rises[middle + 1]:.1f} ns")
    return rises[middle], rises[middle + 1]


# The rate switch run has no quiet stretch in mode B. Its idle window runs from the end of the first mode B frame,
# once the gates have had time to close, to the next bus write, and it holds the bench's reads of the results.
def mode_b_windows(lines, period):
    events = harness_events(lines)
    frames = [time for time, mode in events["frame"] if mode == "B"]
    if not frames:
        raise CheckError("the rate switch run sends no frame in mode B")
    frame = frames[0]
    before = [time for time, mode in events["frame"] if time < frame]
    round_start = before[-1] if before else 0.0
    rises = [time for time, mode in events["rise"] if mode == "B" and round_start < time < frame]
    load = middle_turn(rises, "mode B load sample")
    start = frame + SETTLE_CYCLES * period
    writes = [time for time in events["write"] if time > start]
    if not writes:
        raise CheckError("no bus write follows the mode B frame, so the idle window has no end")
    if writes[0] - start < MIN_IDLE_CYCLES * period:
        raise CheckError(f"the mode B idle window is {(writes[0] - start) / period:.0f} core cycles long, "
                         f"under {MIN_IDLE_CYCLES}")
    reads = [time for time in events["read"] if start <= time <= writes[0]]
    say(f"mode B frame ends at {frame:.1f} ns, idle window {start:.1f} to {writes[0]:.1f} ns "
        f"({(writes[0] - start) / period:.0f} core cycles, {len(reads)} bus reads)")
    return (start, writes[0]), load


# Breakdown by clock branch

# Every clock branch starts at one cell output and is traced through buffers and inverters to the clock pins.
BRANCH_ROOTS = {
    "u_clocks.u_core_mux.u_test_mux": "always-on core branch",
    "u_clocks.u_smp_mux.u_test_mux": "sample root (scheduler)",
    "u_clocks.u_divider.u_test_mux": "configuration registers",
    "u_clocks.u_corr_gate.u_icg": "clk_corr branch",
    "u_clocks.u_solver_gate.u_icg": "clk_solver branch",
    "u_clocks.u_coefmem_gate.u_icg": "clk_coefmem branch",
    "u_clocks.u_capture_gate.u_icg": "clk_capture branch",
}
GROUPS = ["clk_corr branch", "clk_solver branch", "clk_coefmem branch", "clk_capture branch", "root clock gates",
          "always-on core branch", "divider", "configuration registers", "sample root (scheduler)",
          "clock muxes and resets", "spare cells", "unassigned"]
MACRO_PREFIXES = ("fakeram", "fakeregfile")


def unescape(name):
    return name.replace("\\", "")


def read_connections(path):
    pins = {}
    masters = {}
    drivers = {}
    loads = {}
    for line in Path(path).read_text().splitlines():
        inst, master, pin, direction, net = [unescape(field) for field in line.split("\t")]
        masters[inst] = master
        pins.setdefault(inst, []).append((pin, direction, net))
        if direction == "OUTPUT":
            drivers.setdefault(net, []).append(inst)
        else:
            loads.setdefault(net, []).append((inst, pin))
    return pins, masters, drivers, loads


def classify(connections):
    pins, masters, drivers, loads = connections
    outputs = {inst: [net for pin, direction, net in items if direction == "OUTPUT"] for inst, items in pins.items()}
    inputs = {inst: [net for pin, direction, net in items if direction != "OUTPUT"] for inst, items in pins.items()}
    registers = {inst for inst, items in pins.items() if any(pin == "CLK" for pin, _, _ in items)}
    macros = {inst for inst, master in masters.items() if master.startswith(MACRO_PREFIXES)}

    # Trace each branch from its root to the clock pins
    branch_of = {}
    for root, branch in BRANCH_ROOTS.items():
        if root not in outputs:
            raise CheckError(f"clock root {root} not found in the layout")
        front = list(outputs[root])
        while front:
            net = front.pop()
            for inst, pin in loads.get(net, []):
                if inst in branch_of or inst in macros:
                    continue
                if inst in registers:
                    if pin == "CLK":
                        branch_of[inst] = branch
                elif len(inputs[inst]) == 1 and len(outputs[inst]) == 1:
                    branch_of[inst] = branch
                    front.extend(outputs[inst])

    # Name the clock controller's own cells, whose clock pins sit on the roots or on the raw clocks, and the spare
    # cells of an ECO, whose tied pins leave them leakage only
    def by_name(inst):
        if inst.startswith("spare_"):
            return "spare cells"
        if inst.startswith("u_clocks.u_divider."):
            return "divider"
        if re.match(r"u_clocks\.u_(corr|solver|coefmem|capture)_gate\.", inst):
            return "root clock gates"
        if inst.startswith("u_clocks."):
            return "clock muxes and resets"
        return None

    group = {}
    for inst in pins:
        if inst in macros:
            continue
        named = by_name(inst)
        if named:
            group[inst] = named
        elif inst in branch_of:
            group[inst] = branch_of[inst]
        elif inst in registers:
            group[inst] = "unassigned"

    # Give logic the branch of the registers that it feeds, or else of those that feed it
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    pending = set()

    def logic_group(inst):
        if inst in group:
            return group[inst]
        if inst in pending or inst in macros:
            return None
        pending.add(inst)
        votes = {}
        for net in outputs.get(inst, []):
            for load, _ in loads.get(net, []):
                found = logic_group(load)
                if found:
                    votes[found] = votes.get(found, 0) + 1
        if not votes:
            for net in inputs.get(inst, []):
                for driver in drivers.get(net, []):
                    found = logic_group(driver)
                    if found:
                        votes[found] = votes.get(found, 0) + 1
        pending.discard(inst)
        result = max(GROUPS, key=lambda name: (votes.get(name, 0), -GROUPS.index(name))) if votes else None
        if result:
            group[inst] = result
        return result

    for inst in sorted(pins):
        if inst not in macros and logic_group(inst) is None:
            group[inst] = "unassigned"

    # Note the cells that share a net with a macro pin, whose power rests on the macros' typical-only views
    macro_nets = {net for inst in macros for _, _, net in pins[inst]}
    on_macro = {inst for inst, items in pins.items()
                if inst not in macros and any(net in macro_nets for _, _, net in items)}
    part = {inst: "registers" if inst in registers else "tree" if inst in branch_of else "logic" for inst in group}
    return group, registers, on_macro, part


def read_cell_powers(path):
    powers = {}
    masters = {}
    for line in Path(path).read_text().splitlines():
        inst, master, internal, switching, leakage = line.split("\t")
        inst = unescape(inst)
        powers[inst] = (float(internal), float(switching), float(leakage))
        masters[inst] = master
    return powers, masters


def unit_of(inst):
    return re.sub(r"\[\d+\]$", "[*]", inst.split(".")[0]) if "." in inst else "top level"


def breakdown(window, total_cells, classes):
    group, _, on_macro, part = classes
    powers, masters = read_cell_powers(window["cells"])
    sums = {name: [0.0, 0.0, 0.0, 0.0] for name in GROUPS}
    parts = {name: {"tree": 0.0, "registers": 0.0, "logic": 0.0} for name in GROUPS}
    units = {name: {} for name in GROUPS}
    for inst, (internal, switching, leakage) in powers.items():
        if masters[inst].startswith(MACRO_PREFIXES):
            continue
        name = group.get(inst, "unassigned")
        row = sums[name]
        row[0] += internal
        row[1] += switching
        row[2] += leakage
        total = internal + switching + leakage
        if inst in on_macro:
            row[3] += total
        parts[name][part.get(inst, "logic")] += total
        if part.get(inst) == "registers":
            units[name][unit_of(inst)] = units[name].get(unit_of(inst), 0.0) + total
    counted = sum(sum(row[:3]) for row in sums.values())
    if total_cells <= 0 or abs(counted - total_cells) > 0.005 * total_cells:
        raise CheckError(f"the {window['name']} cell powers add up to {counted * 1e6:.1f} uW, "
                         f"not the {total_cells * 1e6:.1f} uW of the report")

    say(f"breakdown of {window['label']}, {window['start']:.1f} to {window['end']:.1f} ns of the "
        f"{window['run']} run (uW)")
    say(f"  {'group':<26} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'share':>7} "
        f"{'on macros':>10}")
    for name in GROUPS:
        internal, switching, leakage, macro_side = sums[name]
        total = internal + switching + leakage
        if name in ("spare cells", "unassigned") and total == 0.0:
            continue
        say(f"  {name:<26} {internal * 1e6:>10.1f} {switching * 1e6:>10.1f} {leakage * 1e6:>10.1f} "
            f"{total * 1e6:>10.1f} {100.0 * total / counted:>6.1f}% {macro_side * 1e6:>10.1f}")
    say(f"  {'standard cells':<26} {sum(row[0] for row in sums.values()) * 1e6:>10.1f} "
        f"{sum(row[1] for row in sums.values()) * 1e6:>10.1f} {sum(row[2] for row in sums.values()) * 1e6:>10.1f} "
        f"{counted * 1e6:>10.1f} {100.0:>6.1f}% {sum(row[3] for row in sums.values()) * 1e6:>10.1f}")
    say(f"  {'group':<26} {'tree':>10} {'registers':>10} {'logic':>10}   registers by unit")
    for name in GROUPS:
        if sum(parts[name].values()) == 0.0:
            continue
        listed = ", ".join(f"{unit} {value * 1e6:.1f}"
                           for unit, value in sorted(units[name].items(), key=lambda item: -item[1]))
        say(f"  {name:<26} {parts[name]['tree'] * 1e6:>10.1f} {parts[name]['registers'] * 1e6:>10.1f} "
            f"{parts[name]['logic'] * 1e6:>10.1f}   {listed}")


def describe_groups(classes):
    group, registers, on_macro, _ = classes
    say("registers of each group, by unit")
    for name in GROUPS:
        units = {}
        for inst in registers:
            if group.get(inst) == name:
                units[unit_of(inst)] = units.get(unit_of(inst), 0) + 1
        if units:
            listed = ", ".join(f"{unit} {count}" for unit, count in sorted(units.items(), key=lambda item: -item[1]))
            say(f"  {name}: {sum(units.values())} ({listed})")
    cells = {}
    for inst in on_macro:
        cells[group.get(inst, "unassigned")] = cells.get(group.get(inst, "unassigned"), 0) + 1
    say(f"cells on macro pins: {len(on_macro)} ("
        + ", ".join(f"{name} {cells[name]}" for name in GROUPS if name in cells) + ")")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode-b-sdc", help="constraints of mode B, which add its windows for information")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    for path in [args.netlist, args.layout, args.spef, args.sdc] + ([args.mode_b_sdc] if args.mode_b_sdc else []):
        if not Path(path).is_file():
            raise CheckError(f"{path} not found")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench_top, bench_files, runs, periods = read_bench(Path(args.design))
    plusargs = runs["workload"]
    say(f"workload {' '.join(plusargs)} of {bench_top} on {args.netlist}")
    if args.mode_b_sdc and "mode_b" not in runs:
        raise CheckError(f"{args.design} names no mode_b run for the mode B windows")

    write_file_list(args, work, bench_top, bench_files)

    say("step: find the windows")
    lines = simulate(plusargs, work, "workload")
    if "BENCH PASS" not in lines:
        raise CheckError(f"the workload does not pass on the netlist, see {work / 'workload.log'}")
    found = figures(lines)
    for name in ("idle", "load"):
        start, end = WINDOWS[name]
        if start not in found or end not in found or found[end] <= found[start]:
            raise CheckError(f"the workload prints no {name} window ({start}, {end})")
        say(f"{name} window {found[start]:.1f} to {found[end]:.1f} ns")

    # Full load is taken over one whole turn from the middle of the loaded round, from one transmit rise to
    # the next, because dumping the whole round takes the simulator about an hour.
    # Require a quiet bus over the idle window, since register accesses would count as idle power
    events = harness_events(lines)
    accesses = [time for time in events["write"] + events["read"]
                if found["idle_start_ns"] <= time <= found["idle_end_ns"]]
    if accesses:
        raise CheckError(f"{len(accesses)} bus accesses fall in the idle window, the first at {min(accesses):.1f} ns")
    rises = [time for time, _ in events["rise"]]
    rises = [time for time in rises if found["load_start_ns"] <= time <= found["load_end_ns"]]
    windows = {"idle": (found["idle_start_ns"], found["idle_end_ns"]), "load": middle_turn(rises, "load sample")}
    plan = [{"name": "idle", "label": "mode A idle", "run": "workload", "plusargs": plusargs, "sdc": args.sdc},
            {"name": "load", "label": "mode A full load", "run": "workload", "plusargs": plusargs, "sdc": args.sdc}]

    if args.mode_b_sdc:
        mode_b_lines = simulate(runs["mode_b"], work, "mode_b")
        if "BENCH PASS" not in mode_b_lines:
            raise CheckError(f"the rate switch run does not pass on the netlist, see {work / 'mode_b.log'}")
        windows["idle_b"], windows["load_b"] = mode_b_windows(mode_b_lines, periods["B"])
        plan += [{"name": "idle_b", "label": "mode B idle", "run": "mode_b", "plusargs": runs["mode_b"],
                  "sdc": args.mode_b_sdc},
                 {"name": "load_b", "label": "mode B full load", "run": "mode_b", "plusargs": runs["mode_b"],
                  "sdc": args.mode_b_sdc}]
    for window in plan:
        window["start"], window["end"] = windows[window["name"]]
        window["vcd"] = work / f"{window['name']}.vcd"
        window["cells"] = work / f"{window['name']}_cells.tsv"

    # Dump each window on its own, so that the activity counts over that window alone
    say("step: window activity")
    parallel(args.threads, [lambda window=window: simulate(
        window["plusargs"], work, f"{window['name']}_dump",
        [f"+dump_file={window['vcd']}", f"+dump_from_ns={window['start']}", f"+dump_to_ns={window['end']}"])
        for window in plan])
    for window in plan:
        if not window["vcd"].is_file():
            raise CheckError(f"no activity written for the {window['name']} window")
    say("step: window power")
    connections = work / "connections.tsv"
    values = parallel(args.threads, [lambda window=window: power(args, work, window,
                                                                 connections if window is plan[0] else None)
                                     for window in plan])
    results = {window["name"]: value for window, value in zip(plan, values)}

    # Drop the dumps, which run to gigabytes under load
    for window in plan:
        window["vcd"].unlink()

    if results["load"]["cells"] <= 0:
        raise CheckError("no standard-cell power under load")
    share = 100.0 * results["idle"]["cells"] / results["load"]["cells"]

    say("step: breakdown by clock branch")
    classes = classify(read_connections(connections))
    describe_groups(classes)
    for window in plan:
        breakdown(window, results[window["name"]]["cells"], classes)
        say(f"{window['label']}: standard cells {results[window['name']]['cells'] * 1e6:.1f} uW, "
            f"macros {results[window['name']]['macros'] * 1e6:.1f} uW")
    if "load_b" in results:
        if results["load_b"]["cells"] <= 0:
            raise CheckError("no standard-cell power under load in mode B")
        share_b = 100.0 * results["idle_b"]["cells"] / results["load_b"]["cells"]
        say(f"mode B, for information: idle standard-cell power is {share_b:.2f}% of its full load")
        print(f"FIGURE idle_power_b_pct {share_b:.2f}", flush=True)
    say(f"mode A: idle standard-cell power is {share:.2f}% of full load, limit {LIMIT_PCT:.0f}%")

    status = 0
    if share > LIMIT_PCT:
        print(f"MISS: idle standard-cell power is {share:.2f}% of full load, over {LIMIT_PCT:.0f}%")
        status = 1
    print(f"FIGURE idle_power_pct {share:.2f}", flush=True)
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}", flush=True)
        sys.exit(2)
