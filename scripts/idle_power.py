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


# Bench, workload and first clock from the design description
def read_bench(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    design = json.loads(path.read_text())
    bench = design.get("bench") or {}
    runs = bench.get("plusargs") or []
    workload = [entry for entry in runs if "workload" in entry]
    if not bench.get("top") or not bench.get("files") or not workload:
        raise CheckError(f"{path} names no bench top, files and workload run")
    period = design["clocks"][0]["period_ns"]
    files = [ROOT / name for name in bench["files"]]
    return bench["top"], files, workload[0].split() + [f"+period_ns={period}"]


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


def power(args, work, name, vcd):
    env = dict(os.environ, POWER_DEF=args.layout, POWER_SPEF=args.spef, POWER_SDC=args.sdc, POWER_VCD=str(vcd),
               POWER_SCOPE="idle_power_harness/bench/dut")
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
    return cells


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    for path in (args.netlist, args.layout, args.spef, args.sdc):
        if not Path(path).is_file():
            raise CheckError(f"{path} not found")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench_top, bench_files, plusargs = read_bench(Path(args.design))
    say(f"workload {' '.join(plusargs)} of {bench_top} on {args.netlist}")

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
    rises = [float(match.group(1)) for line in lines
             for match in [re.match(r"^harness: transmit rise at (\S+) ns", line)] if match]
    rises = [time for time in rises if found["load_start_ns"] <= time <= found["load_end_ns"]]
    if len(rises) < 4:
        raise CheckError(f"{len(rises)} turns start in the load window, too few to take one from the middle")
    middle = len(rises) // 2 - 1
    windows = {"idle": (found["idle_start_ns"], found["idle_end_ns"]), "load": (rises[middle], rises[middle + 1])}
    say(f"load sample: turn {middle + 1} of {len(rises)}, {windows['load'][0]:.1f} to {windows['load'][1]:.1f} ns")

    # Dump each window on its own, so that the activity counts over that window alone
    say("step: window activity")
    vcds = {name: work / f"{name}.vcd" for name in windows}
    jobs = [(name, [f"+dump_file={vcds[name]}", f"+dump_from_ns={start}", f"+dump_to_ns={end}"])
            for name, (start, end) in windows.items()]
    parallel(args.threads, [lambda name=name, extra=extra: simulate(plusargs, work, f"{name}_dump", extra)
                            for name, extra in jobs])
    for name, vcd in vcds.items():
        if not vcd.is_file():
            raise CheckError(f"no activity written for the {name} window")
    say("step: window power")
    values = parallel(args.threads, [lambda name=name: power(args, work, name, vcds[name]) for name in vcds])
    results = dict(zip(vcds, values))

    # Drop the dumps, which run to gigabytes under load
    for vcd in vcds.values():
        vcd.unlink()

    if results["load"] <= 0:
        raise CheckError("no standard-cell power under load")
    share = 100.0 * results["idle"] / results["load"]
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
