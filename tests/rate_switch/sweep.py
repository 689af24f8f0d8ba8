#!/usr/bin/env python3
# Rate switch phase sweep

import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
NAME = "rate_sweep"
TIME_LIMIT_S = {"rtl": 600, "netlist": 3600, "slow": 5400, "fast": 5400}
VIEWS = ("rtl", "netlist", "slow", "fast")

# Limits: six cycles of the slower source, pulses of half the faster period (clk_cfg: half of its own)
CYCLES_MAX = 6.0
PULSE_MIN_PS = {"core": 452.112, "smp": 1017.253, "cfg": 904.224}
DUTY_ERROR_MAX = 0.02

# After rst_n only the first stage of a synchronizer on an asynchronous crossing may see its data change at its
# clock edge. The list holds the two root muxes, the mux state brought to the core and the sample reset.
FIRST_STAGES = [
    r"u_clocks\.u_core_mux\.sync_[ab]\[0\]",
    r"u_clocks\.u_smp_mux\.sync_[ab]\[0\]",
    r"u_clocks\.u_mux_state_sync\.stage\[0\]\[\d\]",
    r"u_corr\.u_smp_reset_sync\.stage\[0\]",
]

# The timed simulation runs at a precision of 1 fs, so its timing check report counts femtoseconds
TICKS_PER_FS = 1


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} must be set (run it through make check-rate-sweep)")
    return value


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
            if line.startswith((NAME, "FIGURE", "sdf_check")) or "ERROR" in line or "Error" in line or "error" in line:
                print(line, end="", flush=True)
            log.write(line)
            lines.append(line.rstrip("\n"))
    code = process.wait()
    overran = not timer.is_alive()
    timer.cancel()
    if overran:
        fail(f"{command.split()[0]} ran past {limit} s (log {log_path})")
    return code, lines


def kit_cells():
    kit = Path(os.environ.get("KIT_MODELS", ""))
    cells = sorted(kit.glob("asap7sc7p5t_*.v"))
    if not cells:
        fail(f"no kit cell models in '{kit}'")
    return cells, kit / "empty.v"


def rtl_sources():
    rtl_dir = ROOT / "rtl"
    rtl = sorted(rtl_dir.glob("*.sv"))
    if not rtl:
        fail(f"no RTL in {rtl_dir}")
    packages = [path for path in rtl if path.stem.endswith("_pkg")]
    rest = [path for path in rtl if path not in packages]
    models = sorted((rtl_dir / "models").glob("*.v"))
    cells, _ = kit_cells()
    return packages + rest + models + cells


def rtl_probes():
    return {
        "REQUEST": "dut.u_clocks.rate_select",
        "ROOT_CORE": "dut.u_clocks.clk_core",
        "ROOT_SMP": "dut.u_clocks.clk_smp",
        "CORE_GATED_A": "dut.u_clocks.u_core_mux.gated_a",
        "CORE_GATED_B": "dut.u_clocks.u_core_mux.gated_b",
        "SMP_GATED_A": "dut.u_clocks.u_smp_mux.gated_a",
        "SMP_GATED_B": "dut.u_clocks.u_smp_mux.gated_b",
        "RATE_ACTIVE": "dut.u_clocks.rate_active",
    }


def netlist_probes(text):
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        instances[name.lstrip("\\")] = (cell, body)

    def find(pattern):
        found = [name for name in instances if re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} netlist instances match {pattern}")
        return found[0]

    def pin(pattern, port):
        return f"dut.\\{find(pattern)} .{port}"

    def register(pattern):
        name = find(pattern)
        if ".QN(" in instances[name][1]:
            return f"(!dut.\\{name} .QN)"
        return f"dut.\\{name} .Q"

    return {
        "REQUEST": register(r"u_cfg\.rate_b\$\w+"),
        "ROOT_CORE": pin(r"u_clocks\.u_core_mux\.u_test_mux", "Y"),
        "ROOT_SMP": pin(r"u_clocks\.u_smp_mux\.u_test_mux", "Y"),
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
        fail(f"no routed netlist at {netlist}, build the layout first")
    text = netlist.read_text()
    mapped = work / "netlist.v"
    mapped.write_text(map_thresholds(text))
    macros = sorted((ROOT / "rtl" / "models").glob("*.v"))
    cells, empty = kit_cells()
    if not empty.is_file():
        fail(f"no {empty}")
    return [mapped] + macros + cells + [empty], netlist_probes(text)


def write_sdf(work, layout, corner):
    for name in ("6_final.def", "6_final.spef"):
        if not (layout / name).is_file():
            fail(f"no {layout / name}, build the layout first")
    libraries = environment("SLOW_LIBS" if corner == "slow" else "FAST_LIBS") + " " + environment("MACRO_LIBS")
    raw = work / "layout_raw.sdf"
    settings = {
        "SDF_LIBS": libraries,
        "LAYOUT_DEF": str(layout / "6_final.def"),
        "LAYOUT_SPEF": str(layout / "6_final.spef"),
        "SDF_OUT": str(raw),
    }
    print(f"{NAME}: writing the {corner}-corner delays of {layout}", flush=True)
    code, lines = run(f"{environment('SDF_COMMAND')} {HERE / 'write_sdf.tcl'}", work / "write_sdf.log", 900, settings)
    if code != 0 or not raw.is_file() or raw.stat().st_size == 0:
        fail(f"no delays written (exit {code}, see {work / 'write_sdf.log'})")
    sdf = work / "layout.sdf"
    sdf.write_text(map_thresholds(raw.read_text()))
    raw.unlink()
    return sdf


def check_violations(report, start, end):
    if not report.is_file():
        fail(f"no timing check report at {report}")
    rows = report.read_text().splitlines()
    if not rows or not rows[0].startswith("t\tinstance\t"):
        fail(f"{report} has no header row (t, instance, ...)")
    allowed = [re.compile(pattern) for pattern in FIRST_STAGES]
    counts = {}
    stray = []
    early = 0
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) < 4:
            fail(f"unreadable row in {report}: {row}")
        tick = int(fields[0])
        if tick > end:
            fail(f"{report} has a row at {tick} fs, after the end of the checks at {end} fs")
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


def simulate(view, work, command):
    start = time.time()
    code, lines = run(command, work / f"{NAME}.log", TIME_LIMIT_S[view])
    print(f"{NAME}: {view} ran for {time.time() - start:.0f} s", flush=True)
    if code != 0:
        fail(f"{view}: simulator exit code {code} (log {work / (NAME + '.log')})")
    if f"{NAME}: PASS" not in lines:
        fail(f"{view}: no pass line from the testbench")
    figures = {}
    for line in lines:
        if line.startswith("FIGURE "):
            _, key, value = line.split()
            figures[key] = float(value)
        elif line.startswith(("RELEASE_FS ", "CHECKED_TO_FS ")):
            key, value = line.split()
            figures[key.lower()] = round(float(value)) * TICKS_PER_FS
    if not figures:
        fail(f"{view}: no figures from the testbench")
    return figures


def judge(view, figures):
    faults = []
    for way in ("a_to_b", "b_to_a"):
        if figures.get(f"{way}_steps", 0) < 16:
            faults.append(f"{way} ran {figures.get(f'{way}_steps', 0):.0f} steps, fewer than 16")
        for root in ("core", "smp"):
            cycles = figures.get(f"{way}_{root}_cycles_worst")
            if cycles is None or cycles > CYCLES_MAX:
                faults.append(f"{way} {root} root took {cycles} cycles")
        for point, limit in PULSE_MIN_PS.items():
            for level in ("high", "low"):
                width = figures.get(f"{way}_{point}_{level}_ps")
                steady = figures.get(f"steady_{point}_{level}_ps")
                if steady is None or steady < limit * (1.0 - DUTY_ERROR_MAX) - 1.0:
                    faults.append(f"steady {point} {level} pulse {steady} ps")
                elif width is None or width < min(limit, steady) - 1.0:
                    faults.append(f"{way} {point} {level} pulse {width} ps")
    for point, limit in PULSE_MIN_PS.items():
        for level in ("high", "low"):
            steady = figures.get(f"steady_{point}_{level}_ps")
            # Figures come rounded to 0.1 ps, so a pulse at the limit itself can read 0.05 ps short
            if steady is not None and steady < limit - 0.05:
                print(f"{NAME}: {view}: UNDER LIMIT, {point} {level} pulse of {steady:.1f} ps in steady mode A, "
                      f"{limit - steady:.1f} ps short of {limit:.1f} ps (duty cycle of the root path, judged "
                      f"against the steady pulse)", flush=True)
    for fault in faults:
        print(f"{NAME}: {view}: {fault}", flush=True)
    return faults


def main():
    views = os.environ.get("SWEEP_VIEWS", "rtl").split()
    unknown = [view for view in views if view not in VIEWS]
    if unknown or not views:
        fail(f"unknown views {unknown}, choose from {' '.join(VIEWS)}")
    build = Path(environment("SWEEP_BUILD"))
    layout = Path(os.environ.get("SWEEP_LAYOUT", ""))
    results = {}

    for view in views:
        work = build / view
        work.mkdir(parents=True, exist_ok=True)
        file_list = work / "files.f"
        print(f"{NAME}: view {view}", flush=True)

        # Sources and probes of the view
        if view == "rtl":
            sources, probes = rtl_sources(), rtl_probes()
        else:
            sources, probes = netlist_sources(work, layout)
        write_probes(work, probes)
        file_list.write_text(f"+incdir+{work}\n" + "".join(f"{path}\n" for path in [HERE / "tb_rate_sweep.sv"] + sources))

        # Simulate
        report = work / "timing_checks.txt"
        if view in ("slow", "fast"):
            write_sdf(work, layout, view)
            report.unlink(missing_ok=True)
        figures = simulate(view, work, environment(f"SIM_{view.upper()}"))
        if view in ("slow", "fast"):
            code, _ = run(f"{environment('SDF_CHECK')} {work / (NAME + '.log')}", work / "sdf_check.log", 60)
            if code != 0:
                fail(f"{view}: the layout's delays were not annotated in full (see {work / 'sdf_check.log'})")
            if "release_fs" not in figures or "checked_to_fs" not in figures:
                fail(f"{view}: the testbench gave no time span for the timing checks")
            stray = check_violations(report, figures["release_fs"], figures["checked_to_fs"])
            for line in stray[:10]:
                print(f"{NAME}: {view}: timing check outside a first synchronizer stage: {line}", flush=True)
            if stray:
                fail(f"{view}: {len(stray)} timing check hits outside the first synchronizer stages")
        if judge(view, figures):
            fail(f"{view}: a figure misses its limit")
        results[view] = figures

    # Summary table
    summary = build / "summary.tsv"
    keys = sorted({key for figures in results.values() for key in figures if not key.endswith("_fs")})
    with open(summary, "w") as handle:
        handle.write("figure\t" + "\t".join(results) + "\n")
        for key in keys:
            handle.write(key + "\t" + "\t".join(f"{results[view].get(key, float('nan')):g}" for view in results) + "\n")
    print(f"{NAME}: figures of {' '.join(results)} in {summary}", flush=True)
    print(f"{NAME}: PASS", flush=True)


if __name__ == "__main__":
    main()
