#!/usr/bin/env python3
# Directed cases for the clock gates

import os
import re
import sys
from pathlib import Path

import gate_check

HERE = Path(__file__).resolve().parent
NAME = "gate_cases"

PROGRESS = re.compile(r"gate_cases:|MISS:|rror")


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    command = os.environ.get("SIM_COMMAND")
    file_list = os.environ.get("FILE_LIST")
    if not command or not file_list:
        fail("SIM_COMMAND and FILE_LIST must be set (run it through make check-gate-cases)")
    file_list = Path(file_list)
    work = file_list.parent

    # Write the file list
    benches = [HERE / "tb_gate_cases.sv", HERE / "gate_monitor.sv"]
    try:
        sources = gate_check.prepare(NAME, work, os.environ.get("GATE_FAULT", ""), "tb_gate_cases", "u_gate_monitor",
                                     benches)
    except gate_check.CopyError as error:
        fail(str(error))
    file_list.write_text("".join(f"{path}\n" for path in sources))

    # Simulate and judge the output
    log_path = work / f"{NAME}.log"
    code, lines, seconds = gate_check.simulate(NAME, "cases", command, log_path, PROGRESS)
    problems, summary = gate_check.monitor_problems(NAME, code, lines, f"{NAME}: PASS")
    faults = [line for line in lines if line.startswith(f"{NAME}: FAULT")]
    for line in faults[:10]:
        print(f"MISS: {line}", flush=True)
    for line in lines:
        if line.startswith("MISS:") and " differs in " in line:
            print(line, flush=True)
    if problems:
        fail(f"after {seconds:.0f} s, {'; '.join(problems)} (log {log_path})")
    print(f"{NAME}: PASS in {seconds:.0f} s, {summary}", flush=True)


if __name__ == "__main__":
    main()
