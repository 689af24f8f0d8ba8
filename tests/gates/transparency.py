#!/usr/bin/env python3
# Gate transparency check

import os
import re
import sys
from pathlib import Path

import gate_check

ROOT = gate_check.ROOT
HERE = Path(__file__).resolve().parent
NAME = "gate_transparency"
RUNS = (("workload", "SIM_WORKLOAD"), ("resets", "SIM_RESETS"))

# Bench lines worth echoing while a run goes on
PROGRESS = re.compile(r"BENCH|MISS:|gate_transparency:|round \d+ done|rst_n|rst_smp_n|seed ")


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    file_list = os.environ.get("FILE_LIST")
    commands = {label: os.environ.get(variable) for label, variable in RUNS}
    if not file_list or not all(commands.values()):
        fail("FILE_LIST, SIM_WORKLOAD and SIM_RESETS must be set (run it through make check-gate-transparency)")
    file_list = Path(file_list)
    work = file_list.parent

    # Write the file list, with the open copy bound into the locked bench
    benches = [ROOT / "tb" / "copepodin_cal_tb.sv", HERE / "gate_monitor.sv", HERE / "bench_bind.sv"]
    try:
        sources = gate_check.prepare(NAME, work, os.environ.get("GATE_FAULT", ""), "copepodin_cal_tb", "u_gate_monitor",
                                     benches)
    except gate_check.CopyError as error:
        fail(str(error))
    file_list.write_text("".join(f"{path}\n" for path in sources))

    # Both runs of the locked bench
    failures = []
    misses = []
    summaries = []
    for label, _ in RUNS:
        log_path = work / f"{label}.log"
        code, lines, seconds = gate_check.simulate(NAME, label, commands[label], log_path, PROGRESS)
        problems, summary = gate_check.monitor_problems(NAME, code, lines, "BENCH PASS")
        misses += [line for line in lines if line.startswith("MISS:") and " differs in " in line]
        if problems:
            print(f"{NAME}: {label}: FAIL after {seconds:.0f} s, {'; '.join(problems)} (log {log_path})", flush=True)
            failures += [f"{label}: {problem}" for problem in problems]
        else:
            print(f"{NAME}: {label}: PASS in {seconds:.0f} s", flush=True)
        summaries.append(f"{label}: {summary}")

    for summary in summaries:
        print(f"{NAME}: {summary}", flush=True)
    for line in misses:
        print(line, flush=True)
    if failures:
        fail(f"{len(failures)} problems: {'; '.join(failures)}")
    print(f"{NAME}: PASS, every register behind a gate that holds state, and every output, equal to the open copy in every compared "
          f"root cycle of {len(RUNS)} runs", flush=True)


if __name__ == "__main__":
    main()
