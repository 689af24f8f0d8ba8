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

import listed_figures

ROOT = Path(__file__).resolve().parents[1]
HERE = Path(__file__).resolve().parent
LIMIT_PCT = 15.0
IDLE_LIMIT_MW = 0.50
LOAD_LIMIT_MW = 31.61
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


# Hold every root and leaf clock gate open, as if its enable were stuck at 1
def hold_gates_open(text):
    for gate in GATES:
        instance = re.compile(r"(\bICG\w+\s+\\?" + re.escape(gate) + r"\s*\()(.*?)(\);)", re.S)
        found = len(instance.findall(text))
        if found != 1:
            raise CheckError(f"clock gate {gate} is found {found} times in the netlist, not once")
        text = instance.sub(lambda match: match.group(1) + re.sub(r"\.ENA\s*\([^)]*\)", ".ENA(1'b1)", match.group(2))
                            + match.group(3), text)
    say(f"{len(GATES)} clock gates held open: {', '.join(GATES)}")
    return text


# Simulate every threshold flavour with the kit's one set of models; names stay as the layout has them
def map_netlist(source, target, gates_open=False):
    text = re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", source.read_text())
    target.write_text(hold_gates_open(text) if gates_open else text)


def write_file_list(args, work, bench_top, bench_files):
    models = Path(args.kit_models)
    cells = sorted(models.glob("asap7sc7p5t_*.v")) + [models / "empty.v"]
    macros = sorted((ROOT / "rtl" / "models").glob("*.v"))
    map_netlist(Path(args.netlist), work / "netlist.v", args.gates_open)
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
        env["POWER_SPARE_CLOCKS"] = str(work / "spare_clocks.tsv")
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
    for path in [window["cells"]] + ([connections, work / "spare_clocks.tsv"] if connections else []):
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

# Every clock branch starts at one cell output and is traced through buffers and inverters to the clock pins. The
# gated ones, root gates first and then the leaf gates, must stop between rounds.
BRANCHES = [
    ("u_clocks.u_corr_gate.u_icg", "clk_corr branch", True),
    ("u_clocks.u_solver_gate.u_icg", "clk_solver branch", True),
    ("u_clocks.u_coefmem_gate.u_icg", "clk_coefmem branch", True),
    ("u_clocks.u_stream_gate.u_icg", "clk_stream branch", True),
    ("u_clocks.u_capture_gate.u_icg", "clk_capture branch", True),
    ("u_cfg.u_aw_gate.u_icg", "cfg write address bank", True),
    ("u_cfg.u_w_gate.u_icg", "cfg write data bank", True),
    ("u_cfg.u_read_gate.u_icg", "cfg read data bank", True),
    ("u_cfg.u_ctrl_gate.u_icg", "cfg control bank", True),
    ("u_cfg.u_settings_gate.u_icg", "cfg settings bank", True),
    ("u_sched.u_round_gate.u_icg", "scheduler round registers", True),
    ("u_corr.u_state_gate.u_icg", "correlator round state", True),
    ("u_clocks.u_core_mux.u_test_mux", "always-on core branch", False),
    ("u_clocks.u_divider.u_test_mux", "cfg registers on clk_cfg", False),
    ("u_clocks.u_smp_mux.u_test_mux", "scheduler on the sample root", False),
]
GATES = [root for root, _, gated in BRANCHES if gated]
GATED = {root: name for root, name, gated in BRANCHES if gated}
ROOT_GATE_UNITS = tuple(gate.rsplit(".", 1)[0] + "." for gate in GATES if gate.startswith("u_clocks."))
GROUPS = list(GATED.values()) + ["root clock gates", "leaf clock gates", "always-on core branch", "divider",
                                 "cfg registers on clk_cfg", "scheduler on the sample root",
                                 "clock muxes and resets", "spare cells", "unassigned"]
MACRO_PREFIXES = ("fakeram", "fakeregfile")
WIDTH = 30

# A closed gate leaves its group at exactly zero, because the dump has no delays and no pin behind the gate
# toggles. One clock edge at one flop over the idle window draws about 0.0004 uW, so the bar of 0.001 uW still
# fails a gate that passed a single edge to three flops.
ZERO_ACTIVITY_UW = 0.001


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
    clock_gates = {inst for inst, master in masters.items() if master.startswith("ICG")}
    registers = {inst for inst, items in pins.items()
                 if inst not in clock_gates and any(pin == "CLK" for pin, _, _ in items)}
    macros = {inst for inst, master in masters.items() if master.startswith(MACRO_PREFIXES)}

    # Trace each branch from its root to the clock pins, stopping at the next clock gate
    branch_of = {}
    for root, branch, _ in BRANCHES:
        if root not in outputs:
            raise CheckError(f"clock root {root} not found in the layout")
        front = list(outputs[root])
        while front:
            net = front.pop()
            for inst, pin in loads.get(net, []):
                if inst in branch_of or inst in macros:
                    continue
                if inst in registers or inst in clock_gates:
                    if pin == "CLK":
                        branch_of[inst] = branch
                elif len(inputs[inst]) == 1 and len(outputs[inst]) == 1:
                    branch_of[inst] = branch
                    front.extend(outputs[inst])

    # Name the clock controller's own cells, whose clock pins sit on the roots or on the raw clocks, the leaf gates,
    # which see their branch's clock in every cycle, and the spare cells
    def by_name(inst):
        if inst.startswith("spare_"):
            return "spare cells"
        if inst.startswith("u_clocks.u_divider."):
            return "divider"
        if inst.startswith(ROOT_GATE_UNITS):
            return "root clock gates"
        if inst.startswith("u_clocks."):
            return "clock muxes and resets"
        if inst in GATED:
            return "leaf clock gates"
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
    spare_clocks = {inst: branch_of.get(inst, "no clock branch") for inst in registers if group[inst] == "spare cells"}
    return {"group": group, "registers": registers, "on_macro": on_macro, "part": part, "spare_clocks": spare_clocks}


def read_cell_powers(path):
    powers = {}
    masters = {}
    for line in Path(path).read_text().splitlines():
        inst, master, internal, switching, leakage = line.split("\t")
        inst = unescape(inst)
        powers[inst] = [float(internal), float(switching), float(leakage)]
        masters[inst] = master
    return powers, masters


# Each spare flop's share of the pin capacitance on its clock net, with the cell that drives that net
def read_spare_loads(path):
    found = []
    for line in Path(path).read_text().splitlines():
        inst, driver, share = line.split("\t")
        found.append((unescape(inst), unescape(driver), float(share)))
    return found


# A cell with no signal pin, such as a spare tie cell whose output is left open, is known by its name alone
def group_of(group, inst):
    return group.get(inst) or ("spare cells" if inst.startswith("spare_") else "unassigned")


def unit_of(inst):
    return re.sub(r"\[\d+\]$", "[*]", inst.split(".")[0]) if "." in inst else "top level"


def breakdown(window, total_cells, classes, spare_loads):
    group, on_macro, part = classes["group"], classes["on_macro"], classes["part"]
    powers, masters = read_cell_powers(window["cells"])

    # Move each spare flop's share of its clock net's switching power from the net's driver to the spare cells
    moved = {}
    for inst, driver, share in spare_loads:
        if driver in powers and group.get(driver) != "spare cells":
            moved[driver] = moved.get(driver, 0.0) + share * powers[driver][1]
            moved[inst] = moved.get(inst, 0.0) - share * powers[driver][1]
    for inst, value in moved.items():
        powers.setdefault(inst, [0.0, 0.0, 0.0])[1] -= value
        masters.setdefault(inst, "spare")

    sums = {name: [0.0, 0.0, 0.0, 0.0] for name in GROUPS}
    parts = {name: {"tree": 0.0, "registers": 0.0, "logic": 0.0} for name in GROUPS}
    units = {name: {} for name in GROUPS}
    for inst, (internal, switching, leakage) in powers.items():
        if masters[inst].startswith(MACRO_PREFIXES):
            continue
        name = group_of(group, inst)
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
    say(f"  {'group':<{WIDTH}} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'share':>7} "
        f"{'on macros':>10}")
    for name in GROUPS:
        internal, switching, leakage, macro_side = sums[name]
        total = internal + switching + leakage
        if name in ("spare cells", "unassigned") and total == 0.0:
            continue
        say(f"  {name:<{WIDTH}} {internal * 1e6:>10.1f} {switching * 1e6:>10.1f} {leakage * 1e6:>10.1f} "
            f"{total * 1e6:>10.1f} {100.0 * total / counted:>6.1f}% {macro_side * 1e6:>10.1f}")
    say(f"  {'standard cells':<{WIDTH}} {sum(row[0] for row in sums.values()) * 1e6:>10.1f} "
        f"{sum(row[1] for row in sums.values()) * 1e6:>10.1f} {sum(row[2] for row in sums.values()) * 1e6:>10.1f} "
        f"{counted * 1e6:>10.1f} {100.0:>6.1f}% {sum(row[3] for row in sums.values()) * 1e6:>10.1f}")
    say(f"  {'group':<{WIDTH}} {'tree':>10} {'registers':>10} {'logic':>10}   registers by unit")
    for name in GROUPS:
        if sum(parts[name].values()) == 0.0:
            continue
        listed = ", ".join(f"{unit} {value * 1e6:.1f}"
                           for unit, value in sorted(units[name].items(), key=lambda item: -item[1]))
        say(f"  {name:<{WIDTH}} {parts[name]['tree'] * 1e6:>10.1f} {parts[name]['registers'] * 1e6:>10.1f} "
            f"{parts[name]['logic'] * 1e6:>10.1f}   {listed}")
    return {"sums": sums, "powers": powers, "masters": masters}


# The cells of one group, or of every group, that draw the most
def top_cells(found, classes, name=None, count=10, active=False):
    group, part = classes["group"], classes["part"]
    ranked = []
    for inst, (internal, switching, leakage) in found["powers"].items():
        if found["masters"][inst].startswith(MACRO_PREFIXES) or (name and group_of(group, inst) != name):
            continue
        value = internal + switching + (0.0 if active else leakage)
        if value > 0.0:
            ranked.append((value, inst))
    ranked.sort(reverse=True)
    return [(inst, found["masters"][inst], group_of(group, inst), part.get(inst, "logic"), value)
            for value, inst in ranked[:count]], len(ranked)


def count_registers(classes):
    group, registers = classes["group"], classes["registers"]
    counts = {name: {} for name in GROUPS}
    for inst in registers:
        units = counts[group.get(inst, "unassigned")]
        units[unit_of(inst)] = units.get(unit_of(inst), 0) + 1
    return counts


def describe_groups(classes, counts):
    say("registers of each group, by unit")
    for name in GROUPS:
        units = counts[name]
        if units:
            listed = ", ".join(f"{unit} {count}" for unit, count in sorted(units.items(), key=lambda item: -item[1]))
            say(f"  {name}: {sum(units.values())} ({listed})")
    cells = {}
    for inst in classes["on_macro"]:
        name = classes["group"].get(inst, "unassigned")
        cells[name] = cells.get(name, 0) + 1
    say(f"cells on macro pins: {len(classes['on_macro'])} ("
        + ", ".join(f"{name} {cells[name]}" for name in GROUPS if name in cells) + ")")
    clocks = {}
    for branch in classes["spare_clocks"].values():
        clocks[branch] = clocks.get(branch, 0) + 1
    if clocks:
        say("spare flops by clock branch: " + ", ".join(f"{branch} {count}" for branch, count in sorted(clocks.items())))
    else:
        say("spare flops: none")


# One table of every window for the run record
def summary_table(plan, found, counts):
    names = [window["name"] for window in plan]
    labels = {"idle": "idle A", "load": "load A", "idle_b": "idle B", "load_b": "load B"}
    say("standard-cell power by group (uW), with the internal and switching power of mode A idle as active A")
    header = f"  {'group':<{WIDTH}} {'registers':>9} {'idle A':>9} {'active A':>9} {'share':>7}"
    header += "".join(f" {labels[name]:>9}" for name in names if name != "idle")
    say(header)
    totals = {name: sum(sum(row[:3]) for row in found[name]["sums"].values()) for name in names}
    for group in GROUPS:
        rows = {name: found[name]["sums"][group] for name in names}
        flops = sum(counts[group].values())
        if group in ("spare cells", "unassigned") and flops == 0 and not any(sum(row[:3]) for row in rows.values()):
            continue
        idle = sum(rows["idle"][:3])
        line = (f"  {group:<{WIDTH}} {flops:>9} {idle * 1e6:>9.1f} {(rows['idle'][0] + rows['idle'][1]) * 1e6:>9.4f} "
                f"{100.0 * idle / totals['idle']:>6.1f}%")
        line += "".join(f" {sum(rows[name][:3]) * 1e6:>9.1f}" for name in names if name != "idle")
        say(line)
    idle_active = sum(row[0] + row[1] for row in found["idle"]["sums"].values())
    line = (f"  {'standard cells':<{WIDTH}} {sum(sum(units.values()) for units in counts.values()):>9} "
            f"{totals['idle'] * 1e6:>9.1f} {idle_active * 1e6:>9.4f} {100.0:>6.1f}%")
    line += "".join(f" {totals[name] * 1e6:>9.1f}" for name in names if name != "idle")
    say(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode-b-sdc", help="constraints of mode B, which add its windows for information")
    parser.add_argument("--gates-open", action="store_true",
                        help="simulate a copy of the netlist with every root and leaf clock gate held open")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--pending", default=str(listed_figures.DEFAULT_PENDING),
                        help="rows of listed misses, whose idle figure the layout may not exceed")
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

    say("step: breakdown by clock branch")
    return report(plan, results, classify(read_connections(connections)), read_spare_loads(work / "spare_clocks.tsv"),
                  work, Path(args.pending))


# Breakdown, table and bars from the windows' power runs
def report(plan, results, classes, spare_loads, work, pending):
    unassigned = sorted(inst for inst in classes["registers"] if classes["group"][inst] == "unassigned")
    if unassigned:
        raise CheckError(f"{len(unassigned)} registers sit on no known clock branch, for example "
                         + ", ".join(unassigned[:5]))
    counts = count_registers(classes)
    describe_groups(classes, counts)
    found = {}
    for window in plan:
        found[window["name"]] = breakdown(window, results[window["name"]]["cells"], classes, spare_loads)
        say(f"{window['label']}: standard cells {results[window['name']]['cells'] * 1e6:.1f} uW, "
            f"macros {results[window['name']]['macros'] * 1e6:.1f} uW")
    summary_table(plan, found, counts)

    say("cells that draw the most in mode A idle (uW)")
    for inst, master, name, part, value in top_cells(found["idle"], classes)[0]:
        say(f"  {inst} ({master}, {part} of {name}) {value * 1e6:.2f}")

    idle = results["idle"]["cells"]
    load = results["load"]["cells"]
    if load <= 0:
        raise CheckError("no standard-cell power under load")
    share = 100.0 * idle / load
    if "load_b" in results:
        if results["load_b"]["cells"] <= 0:
            raise CheckError("no standard-cell power under load in mode B")
        share_b = 100.0 * results["idle_b"]["cells"] / results["load_b"]["cells"]
        say(f"mode B, for information: idle standard-cell power is {results['idle_b']['cells'] * 1e3:.4f} mW, "
            f"{share_b:.2f}% of its full load ({results['load_b']['cells'] * 1e3:.4f} mW)")
        print(f"FIGURE idle_power_b_mw {results['idle_b']['cells'] * 1e3:.4f}", flush=True)
        print(f"FIGURE idle_power_b_pct {share_b:.2f}", flush=True)

    # Bars of mode A
    status = 0
    say(f"mode A: idle standard-cell power is {idle * 1e3:.4f} mW, limit {IDLE_LIMIT_MW:.2f} mW")
    if idle * 1e3 > IDLE_LIMIT_MW:
        print(f"MISS: idle standard-cell power is {idle * 1e3:.4f} mW, over {IDLE_LIMIT_MW:.2f} mW", flush=True)
        status = 1
    say(f"mode A: idle standard-cell power is {share:.2f}% of full load, limit {LIMIT_PCT:.0f}%")
    if share > LIMIT_PCT:
        print(f"MISS: idle standard-cell power is {share:.2f}% of full load, over {LIMIT_PCT:.0f}%", flush=True)
        status = 1
    say(f"mode A: standard-cell power of the loaded turn is {load * 1e3:.4f} mW, limit {LOAD_LIMIT_MW:.2f} mW")
    if load * 1e3 > LOAD_LIMIT_MW:
        print(f"MISS: standard-cell power of the loaded turn is {load * 1e3:.4f} mW, over {LOAD_LIMIT_MW:.2f} mW",
              flush=True)
        status = 1

    # Gated groups at rest
    worst = 0.0
    for gate, name in GATED.items():
        internal, switching = found["idle"]["sums"][name][:2]
        active = (internal + switching) * 1e6
        worst = max(worst, active)
        say(f"mode A idle: {name} ({gate}) draws {active:.4f} uW of internal and switching power, "
            f"limit {ZERO_ACTIVITY_UW} uW")
        if active > ZERO_ACTIVITY_UW:
            print(f"MISS: {name} ({gate}) is active while idle, {active:.4f} uW of internal and switching power, "
                  f"over {ZERO_ACTIVITY_UW} uW", flush=True)
            cells, total = top_cells(found["idle"], classes, name, active=True)
            say(f"  {total} cells of {name} toggle, the most active:")
            for inst, master, _, part, value in cells:
                say(f"    {inst} ({master}, {part}) {value * 1e6:.4f} uW")
            status = 1

    figures = [f"FIGURE idle_power_mw {idle * 1e3:.4f}", f"FIGURE idle_power_pct {share:.2f}",
               f"FIGURE load_power_mw {load * 1e3:.4f}", f"FIGURE gated_idle_active_uw {worst:.4f}"]
    for line in figures:
        print(line, flush=True)
    (work / "figures.txt").write_text("\n".join(figures) + "\n")

    # A miss listed in signoff/pending stays open only at its listed figure or better, and only the idle figure
    # can be listed: any other miss counts against the layout
    worse, note = listed_figures.compare_idle(f"{idle * 1e3:.4f}", pending)
    listed = listed_figures.read_row(pending, "check-idle-power") is not None
    if listed and status and (share > LIMIT_PCT or load * 1e3 > LOAD_LIMIT_MW or worst > ZERO_ACTIVITY_UW):
        worse.append(f"{listed_figures.WORSE_MARK} a miss other than the idle figure, which no row lists")
    for line in worse:
        print(f"MISS: {line}", flush=True)
        status = 1
    if note:
        say(note)
    if status and listed and not worse:
        say(f"{listed_figures.OPEN_MARK}: the idle figure alone is missed, within the row check-idle-power")
    say("PASS" if status == 0 else "FAIL, see the MISS lines")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, listed_figures.ListedError) as error:
        print(f"FAIL: {error}", flush=True)
        sys.exit(2)
