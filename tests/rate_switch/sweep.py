#!/usr/bin/env python3
# Rate switch phase sweep

import os
import re
import signal
import subprocess
import sys
import threading
import time
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
NAME = "rate_sweep"

# Views, with the Liberty of each timed one, and the settings of clk_scan
VIEWS = ("rtl", "netlist", "slow", "typ", "fast")
TIMED_LIBS = {"slow": "SLOW_LIBS", "typ": "TYP_LIBS", "fast": "FAST_LIBS"}
SCAN_SETTINGS = ("run", "low", "high")
TIME_LIMIT_S = {"rtl": 600, "netlist": 900, "slow": 1800, "typ": 1800, "fast": 1800}

# Six cycles of the slower source, and pulses of half the faster period (cfg_clk: half of its own)
CYCLES_MAX = 6.0
PERIOD_PS = {"core": Decimal("904.224"), "smp": Decimal("2034.505"), "cfg": Decimal("1808.448")}
PULSE_MIN_PS = {point: period / 2 for point, period in PERIOD_PS.items()}
POINT_NAMES = {"core": "core root", "smp": "sample root", "cfg": "cfg_clk port"}

PHASES = ("steady_A", "steady_B", "a_to_b", "b_to_a", "test_mode")
FUNCTIONAL_PHASES = PHASES[:4]
SWITCH_PHASES = ("a_to_b", "b_to_a")
LEVELS = ("high", "low")

# Test mode: every edge of a point follows the same edge of clk_scan within half a scan period
POLARITY_EDGES_MIN = 8
SCAN_HALF_PERIOD_FS = 5_000_000

TABLE_NAME = "pulses.tsv"
TABLE_COLUMNS = ("view", "scan", "phase", "point", "level", "width_ps", "limit_ps", "shortfall_ps", "step", "end_ns")

# After rst_n only the first stage of a synchronizer on an asynchronous crossing may see its data change at its
# clock edge. The list holds the two root muxes, the mux state brought to the core and the sample reset.
FIRST_STAGES = [
    r"u_clocks\.u_core_mux\.sync_[ab]\[0\]",
    r"u_clocks\.u_smp_mux\.sync_[ab]\[0\]",
    r"u_clocks\.u_mux_state_sync\.stage\[0\]\[\d\]",
    r"u_corr\.u_smp_reset_sync\.stage\[0\]",
]

PULSE_LINE = re.compile(r"PULSE (\w+) (core|smp|cfg) (high|low) (\d+) (\d+) (\d+)")
POLARITY_LINE = re.compile(r"POLARITY (core|smp|cfg) (rise|fall) (\d+) (\d+) (-?\d+) (-?\d+)")
FIGURE_LINE = re.compile(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)")
SPAN_LINE = re.compile(r"(RELEASE_FS|CHECKED_TO_FS) (\d+)")
KEYWORDS = ("PULSE", "POLARITY", "FIGURE", "RELEASE_FS", "CHECKED_TO_FS")


class Fault(Exception):
    pass


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        raise Fault(f"{name} must be set (run it through make check-rate-sweep)")
    return value


def picoseconds(femtoseconds):
    return Decimal(femtoseconds).scaleb(-3)


def nanoseconds(femtoseconds):
    return Decimal(femtoseconds).scaleb(-6)


def planned_runs():
    """Views and scan settings that the make variables name, in order."""
    views = os.environ.get("SWEEP_VIEWS", "").split()
    timed_scan = os.environ.get("SWEEP_SCAN", "run").split()
    untimed_scan = os.environ.get("SWEEP_SCAN_UNTIMED", "run").split()
    unknown = [view for view in views if view not in VIEWS]
    unknown += [setting for setting in timed_scan + untimed_scan if setting not in SCAN_SETTINGS]
    if unknown or not views or not timed_scan or not untimed_scan:
        raise Fault(f"views '{' '.join(views)}', scan settings '{' '.join(timed_scan)}' and "
             f"'{' '.join(untimed_scan)}': choose views from {' '.join(VIEWS)} and settings from "
             f"{' '.join(SCAN_SETTINGS)}")
    runs = []
    for view in views:
        for setting in (timed_scan if view in TIMED_LIBS else untimed_scan):
            if (view, setting) not in runs:
                runs.append((view, setting))
    return runs


def run(command, log_path, limit, extra_env=None):
    print(f"{NAME}: {command}", flush=True)
    lines = []
    env = dict(os.environ, **(extra_env or {}))
    process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True, env=env)

    # Kill the whole process group when it overruns
    timer = threading.Timer(limit, os.killpg, (process.pid, signal.SIGKILL))
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            if line.startswith((f"{NAME}:", "sdf_check")) or "ERROR" in line or "Error" in line or "error" in line:
                print(line, end="", flush=True)
            log.write(line)
            lines.append(line.rstrip("\n"))
    code = process.wait()
    overran = not timer.is_alive()
    timer.cancel()
    if overran:
        raise Fault(f"{command.split()[0]} ran past {limit} s (log {log_path})")
    return code, lines


def kit_cells():
    kit = Path(os.environ.get("KIT_MODELS", ""))
    cells = sorted(kit.glob("asap7sc7p5t_*.v"))
    if not cells:
        raise Fault(f"no kit cell models in '{kit}'")
    return cells, kit / "empty.v"


def rtl_sources():
    rtl_dir = ROOT / "rtl"
    rtl = sorted(rtl_dir.glob("*.sv"))
    if not rtl:
        raise Fault(f"no RTL in {rtl_dir}")
    packages = [path for path in rtl if path.stem.endswith("_pkg")]
    rest = [path for path in rtl if path not in packages]
    models = sorted((rtl_dir / "models").glob("*.v"))
    cells, _ = kit_cells()
    return packages + rest + models + cells


def rtl_probes():
    return {
        "REQUEST": "dut.u_clocks.rate_select",
        "ROOT_CORE": "dut.u_clocks.u_core_mux.u_test_mux.Y",
        "ROOT_SMP": "dut.u_clocks.u_smp_mux.u_test_mux.Y",
        "ROOT_CFG": "dut.u_clocks.u_divider.u_test_mux.Y",
        "CORE_GATED_A": "dut.u_clocks.u_core_mux.u_gate_a.GCLK",
        "CORE_GATED_B": "dut.u_clocks.u_core_mux.u_gate_b.GCLK",
        "SMP_GATED_A": "dut.u_clocks.u_smp_mux.u_gate_a.GCLK",
        "SMP_GATED_B": "dut.u_clocks.u_smp_mux.u_gate_b.GCLK",
        "RATE_ACTIVE": "dut.u_clocks.rate_active",
    }


def netlist_probes(text):
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        instances[name.lstrip("\\")] = (cell, body)

    def find(pattern):
        found = [name for name in instances if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise Fault(f"{len(found)} netlist instances match {pattern}")
        return found[0]

    def pin(pattern, port):
        return f"dut.\\{find(pattern)} .{port}"

    def register(pattern):
        name = find(pattern)
        if ".QN(" in instances[name][1]:
            return f"(!dut.\\{name} .QN)"
        return f"dut.\\{name} .Q"

    # Roots and gates by instance and pin name alone, so that a root cell may change its type or polarity
    return {
        "REQUEST": register(r"u_cfg\.rate_b\$\w+"),
        "ROOT_CORE": pin(r"u_clocks\.u_core_mux\.u_test_mux", "Y"),
        "ROOT_SMP": pin(r"u_clocks\.u_smp_mux\.u_test_mux", "Y"),
        "ROOT_CFG": pin(r"u_clocks\.u_divider\.u_test_mux", "Y"),
        "CORE_GATED_A": pin(r"u_clocks\.u_core_mux\.u_gate_a", "GCLK"),
        "CORE_GATED_B": pin(r"u_clocks\.u_core_mux\.u_gate_b", "GCLK"),
        "SMP_GATED_A": pin(r"u_clocks\.u_smp_mux\.u_gate_a", "GCLK"),
        "SMP_GATED_B": pin(r"u_clocks\.u_smp_mux\.u_gate_b", "GCLK"),
        "RATE_ACTIVE": register(r"u_clocks\.rate_active\$\w+"),
    }


def write_probes(work, probes):
    header = work / "rate_sweep_probes.svh"
    header.write_text("".join(f"`define PROBE_{key} {value}\n" for key, value in probes.items()))
    return header


def map_thresholds(text):
    # Every threshold flavour maps to the kit's one set of models
    return re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)


def netlist_sources(work, layout):
    netlist = layout / "6_final.v"
    if not netlist.is_file():
        raise Fault(f"no routed netlist at {netlist}, build the layout first")
    text = netlist.read_text()
    mapped = work / "netlist.v"
    mapped.write_text(map_thresholds(text))
    macros = sorted((ROOT / "rtl" / "models").glob("*.v"))
    cells, empty = kit_cells()
    if not empty.is_file():
        raise Fault(f"no {empty}")
    return [mapped] + macros + cells + [empty], netlist_probes(text)


def write_sdf(work, layout, view):
    for name in ("6_final.def", "6_final.spef"):
        if not (layout / name).is_file():
            raise Fault(f"no {layout / name}, build the layout first")
    libraries = environment(TIMED_LIBS[view]) + " " + environment("MACRO_LIBS")
    raw = work / "layout_raw.sdf"
    sdf = work / "layout.sdf"
    sdf.unlink(missing_ok=True)
    settings = {
        "SDF_LIBS": libraries,
        "LAYOUT_DEF": str(layout / "6_final.def"),
        "LAYOUT_SPEF": str(layout / "6_final.spef"),
        "SDF_OUT": str(raw),
    }
    print(f"{NAME}: writing the delays of {layout} with the {TIMED_LIBS[view]} Liberty", flush=True)
    code, _ = run(f"{environment('SDF_COMMAND')} {HERE / 'write_sdf.tcl'}", work / "write_sdf.log", 900, settings)
    if code != 0 or not raw.is_file() or raw.stat().st_size == 0:
        raise Fault(f"no delays written (exit {code}, see {work / 'write_sdf.log'})")
    sdf.write_text(map_thresholds(raw.read_text()))
    raw.unlink()
    return sdf


def check_violations(report, start, end):
    if not report.is_file():
        raise Fault(f"no timing check report at {report}")
    rows = report.read_text().splitlines()
    if not rows or not rows[0].startswith("t\tinstance\t"):
        raise Fault(f"{report} has no header row (t, instance, ...)")
    allowed = [re.compile(pattern) for pattern in FIRST_STAGES]
    counts = {}
    stray = []
    early = 0
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) < 4 or not fields[0].isdigit():
            raise Fault(f"unreadable row in {report}: {row}")
        tick = int(fields[0])
        if tick > end:
            raise Fault(f"{report} has a row at {tick} fs, after the end of the checks at {end} fs")
        if tick < start:
            early += 1
            continue
        where = fields[1].split(".dut.", 1)[-1]
        if any(pattern.search(where) for pattern in allowed):
            counts[where] = counts.get(where, 0) + 1
        else:
            stray.append(f"{where} {fields[3]} at {tick / 1e6:.3f} ns")
    print(f"{NAME}: {early} timing check hits before rst_n rose, from the unknown start state, not judged", flush=True)
    for where, count in sorted(counts.items()):
        print(f"{NAME}: {count} timing check hits at the first stage {where}", flush=True)
    return stray


def parse(lines):
    """Measurements of one run, and the structured lines that could not be read."""
    result = {"pulses": {}, "polarity": {}, "figures": {}, "span": {}}
    unread = []
    for line in lines:
        if not line.startswith(KEYWORDS):
            continue
        pulse = PULSE_LINE.fullmatch(line)
        polarity = POLARITY_LINE.fullmatch(line)
        figure = FIGURE_LINE.fullmatch(line)
        span = SPAN_LINE.fullmatch(line)
        if pulse and pulse.group(1) in PHASES:
            phase, point, level, width, end, step = pulse.groups()
            key = (phase, point, level)
            if key in result["pulses"]:
                unread.append(line)
            result["pulses"][key] = (int(width), int(end), int(step))
        elif polarity:
            point, edge, count, wrong, low, high = polarity.groups()
            result["polarity"][(point, edge)] = (int(count), int(wrong), int(low), int(high))
        elif figure:
            result["figures"][figure.group(1)] = float(figure.group(2))
        elif span:
            result["span"][span.group(1)] = int(span.group(2))
        else:
            unread.append(line)
    return result, unread


def judge(result, steps):
    """Every fault of one run except the literal pulse limit, which check-pulse-limit judges from the table."""
    faults = []
    figures = result["figures"]
    pulses = result["pulses"]

    # Switch count and completion
    for way in SWITCH_PHASES:
        done = figures.get(f"{way}_steps")
        if done != steps:
            faults.append(f"{way} ran {'no' if done is None else int(done)} of {steps} steps")
        for root in ("core", "smp"):
            cycles = figures.get(f"{way}_{root}_cycles_worst")
            if cycles is None or cycles > CYCLES_MAX:
                faults.append(f"{way} {POINT_NAMES[root]} took {cycles} cycles of the slower source")

    # Every pulse figure present
    for phase in PHASES:
        for point in PULSE_MIN_PS:
            for level in LEVELS:
                if (phase, point, level) not in pulses:
                    faults.append(f"no {level} pulse at the {POINT_NAMES[point]} in {phase}")

    # A pulse during a switch never shorter than the steady pulse of its level in either mode
    for point in PULSE_MIN_PS:
        for level in LEVELS:
            steady = [pulses[(phase, point, level)][0] for phase in ("steady_A", "steady_B")
                      if (phase, point, level) in pulses]
            if not steady:
                continue
            floor = min(steady)
            for way in SWITCH_PHASES:
                if (way, point, level) not in pulses:
                    continue
                width, end, step = pulses[(way, point, level)]
                if width < floor:
                    faults.append(f"{way} {POINT_NAMES[point]} {level} pulse of {picoseconds(width)} ps ending at "
                                  f"{nanoseconds(end)} ns (step {step}), under the steady {level} pulse of "
                                  f"{picoseconds(floor)} ps")

    # Scan clock polarity at the roots and cfg_clk
    for point in PULSE_MIN_PS:
        for edge in ("rise", "fall"):
            figure = result["polarity"].get((point, edge))
            if figure is None:
                faults.append(f"no polarity figure for the {edge} edges at the {POINT_NAMES[point]}")
                continue
            count, wrong, _, _ = figure
            if count < POLARITY_EDGES_MIN:
                faults.append(f"polarity: {count} {edge} edges at the {POINT_NAMES[point]} in test mode, fewer "
                              f"than {POLARITY_EDGES_MIN}")
            if wrong:
                faults.append(f"polarity: {wrong} of {count} {edge} edges at the {POINT_NAMES[point]} do not follow "
                              f"the same edge of clk_scan within half a scan period")
    return faults


def table_rows(view, setting, pulses):
    rows = []
    for phase in PHASES:
        for point, limit in PULSE_MIN_PS.items():
            for level in LEVELS:
                if (phase, point, level) not in pulses:
                    continue
                width, end, step = pulses[(phase, point, level)]
                width_ps = picoseconds(width)
                shortfall = limit - width_ps if width_ps < limit else Decimal("0.000")
                rows.append((view, setting, phase, point, level, str(width_ps), str(limit), str(shortfall),
                             str(step) if phase in SWITCH_PHASES else "-", str(nanoseconds(end))))
    return rows


def polarity_order(item):
    (point, edge), _ = item
    return list(PULSE_MIN_PS).index(point), edge != "rise"


def show_run(view, setting, result):
    pulses = result["pulses"]
    print(f"{NAME}: {view}/{setting}, shortest pulses in ps (* under the limit)", flush=True)
    print(f"  {'point':<12} {'level':<5} {'limit':>10} " + " ".join(f"{phase:>11}" for phase in PHASES), flush=True)
    for point, limit in PULSE_MIN_PS.items():
        for level in LEVELS:
            cells = []
            for phase in PHASES:
                figure = pulses.get((phase, point, level))
                if figure is None:
                    cells.append(f"{'-':>11}")
                    continue
                width = picoseconds(figure[0])
                mark = "*" if width < limit and phase != "test_mode" else " "
                cells.append(f"{str(width) + mark:>11}")
            print(f"  {POINT_NAMES[point]:<12} {level:<5} {str(limit):>10} " + " ".join(cells), flush=True)
    for (point, edge), (count, wrong, low, high) in sorted(result["polarity"].items(), key=polarity_order):
        delays = f"{picoseconds(low)} to {picoseconds(high)} ps" if low >= 0 else "none in order"
        print(f"{NAME}: {view}/{setting}, test mode {POINT_NAMES[point]} {edge}: {count} edges, {wrong} out of order, "
              f"delay after clk_scan {delays}", flush=True)


def simulate(view, setting, work, command):
    start = time.time()
    log = work / f"{NAME}.log"
    code, lines = run(command, log, TIME_LIMIT_S[view])
    print(f"{NAME}: {view}/{setting} ran for {time.time() - start:.0f} s", flush=True)
    faults = []
    if code != 0:
        faults.append(f"simulator exit code {code} (log {log})")
    if f"{NAME}: PASS" not in lines:
        faults.append(f"no pass line from the testbench (log {log})")
    result, unread = parse(lines)
    for line in unread:
        faults.append(f"unparsed or repeated line: {line}")
    return result, faults


def write_table(build, rows):
    table = build / TABLE_NAME
    with open(table, "w") as handle:
        handle.write("\t".join(TABLE_COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"{NAME}: {len(rows)} pulse rows in {table}", flush=True)


def write_summary(build, results):
    summary = build / "summary.tsv"
    columns = list(results)
    keys = sorted({key for result in results.values() for key in result["figures"]})
    with open(summary, "w") as handle:
        handle.write("figure\t" + "\t".join(f"{view}/{setting}" for view, setting in columns) + "\n")
        for key in keys:
            values = [results[column]["figures"].get(key) for column in columns]
            handle.write(key + "\t" + "\t".join("-" if value is None else f"{value:g}" for value in values) + "\n")
        for point in PULSE_MIN_PS:
            for edge in ("rise", "fall"):
                for index, bound in ((2, "min"), (3, "max")):
                    values = [results[column]["polarity"].get((point, edge)) for column in columns]
                    handle.write(f"test_mode_{point}_{edge}_delay_{bound}_ps\t" + "\t".join(
                        "-" if value is None or value[index] < 0 else str(picoseconds(value[index]))
                        for value in values) + "\n")
    print(f"{NAME}: other figures in {summary}", flush=True)


def prepare_view(view, work, layout):
    if view == "rtl":
        sources, probes = rtl_sources(), rtl_probes()
    else:
        sources, probes = netlist_sources(work, layout)
    write_probes(work, probes)
    (work / "files.f").write_text(f"+incdir+{work}\n" +
                                  "".join(f"{path}\n" for path in [HERE / "tb_rate_sweep.sv"] + sources))
    if view in TIMED_LIBS:
        write_sdf(work, layout, view)


def annotation(view, setting, run_work, report, result, faults):
    log = run_work / f"{NAME}.log"
    code, _ = run(f"{environment('SDF_CHECK')} {log}", run_work / "sdf_check.log", 60)
    if code != 0:
        faults.append(f"the layout's delays were not annotated in full (see {run_work / 'sdf_check.log'})")
    span = result["span"]
    if "RELEASE_FS" not in span or "CHECKED_TO_FS" not in span:
        faults.append("the testbench gave no time span for the timing checks")
        return
    stray = check_violations(report, span["RELEASE_FS"], span["CHECKED_TO_FS"])
    for line in stray[:10]:
        print(f"{NAME}: {view}/{setting}: timing check outside a first synchronizer stage: {line}", flush=True)
    if stray:
        faults.append(f"{len(stray)} timing check hits outside the first synchronizer stages")


def sweep_one(view, setting, work, steps):
    run_work = work / setting
    run_work.mkdir(parents=True, exist_ok=True)
    report = run_work / "timing_checks.txt"
    report.unlink(missing_ok=True)
    print(f"{NAME}: {view}/{setting}, clk_scan {setting} in the functional phases", flush=True)
    command = environment(f"SIM_{view.upper()}").replace("{scan}", setting)
    result, faults = simulate(view, setting, run_work, command)

    # Annotation and timing checks of the timed views
    if view in TIMED_LIBS:
        try:
            annotation(view, setting, run_work, report, result, faults)
        except Fault as error:
            faults.append(str(error))

    faults += judge(result, steps)
    show_run(view, setting, result)
    return result, faults


def main():
    try:
        runs = planned_runs()
        build = Path(environment("SWEEP_BUILD"))
        steps = int(environment("SWEEP_STEPS"))
    except (Fault, ValueError) as error:
        fail(error)
    layout = Path(os.environ.get("SWEEP_LAYOUT", ""))
    build.mkdir(parents=True, exist_ok=True)

    # A table from an earlier run must never stand for this one
    (build / TABLE_NAME).unlink(missing_ok=True)

    print(f"{NAME}: {len(runs)} runs: {' '.join(f'{view}/{setting}' for view, setting in runs)}", flush=True)
    faults = []
    rows = []
    results = {}
    for view in dict.fromkeys(view for view, _ in runs):
        work = build / view
        work.mkdir(parents=True, exist_ok=True)
        print(f"{NAME}: view {view}", flush=True)
        try:
            prepare_view(view, work, layout)
        except Fault as error:
            faults.append(f"{view}: {error}")
            print(f"{NAME}: {view}: {error}", flush=True)
            continue
        for setting in [setting for name, setting in runs if name == view]:
            try:
                result, run_faults = sweep_one(view, setting, work, steps)
            except Fault as error:
                result, run_faults = None, [str(error)]
            for fault in run_faults:
                print(f"{NAME}: {view}/{setting}: {fault}", flush=True)
            faults += [f"{view}/{setting}: {fault}" for fault in run_faults]
            if result is not None:
                results[(view, setting)] = result
                rows += table_rows(view, setting, result["pulses"])

    # Tables for the pulse limit check and the record
    write_table(build, rows)
    write_summary(build, results)
    under = [row for row in rows if row[2] != "test_mode" and row[7] != "0.000"]
    print(f"{NAME}: {len(under)} of {len([row for row in rows if row[2] != 'test_mode'])} functional pulse rows under "
          f"the limit, judged by check-pulse-limit", flush=True)

    # Verdict on everything but the literal limit
    for fault in faults:
        print(f"{NAME}: FAULT {fault}", flush=True)
    if faults:
        fail(f"{len(faults)} faults in {len(runs)} runs")
    print(f"{NAME}: PASS, {len(runs)} runs", flush=True)


if __name__ == "__main__":
    main()
