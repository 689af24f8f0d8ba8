#!/usr/bin/env python3
# Settings held from the accepted start

import os
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
NAME = "settings_copy"
TIME_LIMIT_S = 300

# Rounds, held rounds, writes in the settle window, refused starts, control writes without START
CASES = (6, 3, 2, 2, 3)


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def sources(rtl_dir):
    rtl = sorted(rtl_dir.glob("*.sv"))
    if not rtl:
        fail(f"no RTL in {rtl_dir}")
    models = sorted((ROOT / "rtl" / "models").glob("*.v"))
    kit = Path(os.environ.get("KIT_MODELS", ""))
    cells = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not cells:
        fail(f"no kit cell models in '{kit}'")
    return [HERE / "tb_settings_copy.sv"] + rtl + models + cells


# Copy the RTL with u_cfg.guard following GUARD on every edge of the control gate
def plant_fault(work):
    target = work / "rtl_bad"
    command = [sys.executable, str(ROOT / "tests" / "proofs" / "mutate.py"), "guard", "--root", str(ROOT),
               "--rtl-copy", "--out", str(target)]
    if subprocess.run(command).returncode != 0:
        fail("the guard mutant could not be planted")
    return target


def main():
    command = os.environ.get("SIM_COMMAND")
    file_list = os.environ.get("FILE_LIST")
    if not command or not file_list:
        fail("SIM_COMMAND and FILE_LIST must be set (run it through make check-settings-copy)")
    file_list = Path(file_list)
    work = file_list.parent
    work.mkdir(parents=True, exist_ok=True)

    # Write the file list
    rtl_dir = plant_fault(work) if os.environ.get("BAD") else ROOT / "rtl"
    file_list.write_text("".join(f"{path}\n" for path in sources(rtl_dir)))

    # Simulate and keep the log
    print(f"{NAME}: {command}", flush=True)
    began = time.monotonic()
    process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    timer = threading.Timer(TIME_LIMIT_S, os.killpg, (process.pid, signal.SIGKILL))
    timer.start()
    lines = []
    with open(work / f"{NAME}.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(f"{NAME}:") or "rror" in line:
                print(line, end="", flush=True)
    code = process.wait()
    overran = not timer.is_alive()
    timer.cancel()
    seconds = time.monotonic() - began

    # Judge the testbench's verdict and that every case was reached
    if overran:
        fail(f"simulation ran past {TIME_LIMIT_S} s")
    faults = [line for line in lines if line.startswith(f"{NAME}: FAULT")]
    for line in faults:
        print(f"MISS: {line.split('FAULT ', 1)[1]}", flush=True)
    if faults:
        fail(f"{len(faults)} faults after {seconds:.0f} s (log {work / f'{NAME}.log'})")
    if code != 0:
        fail(f"simulator exit code {code}")
    passed = [line for line in lines if line.startswith(f"{NAME}: PASS")]
    if not passed:
        fail("no pass line from the testbench")
    rounds = [line for line in lines if " accepted at " in line]
    held = [line for line in lines if " held in the sample reset " in line]
    settle_writes = [line for line in lines if "clk_cfg cycles after the start" in line]
    refused = [line for line in lines if "START refused" in line]
    without_start = [line for line in lines if "CTRL written without START" in line]
    counts = (len(rounds), len(held), len(settle_writes), len(refused), len(without_start))
    if counts != CASES:
        fail(f"{counts[0]} rounds ({counts[1]} held), {counts[2]} writes in the settle window, {counts[3]} refused "
             f"starts and {counts[4]} control writes without START, expected {CASES}")
    print(f"{NAME}: PASS in {seconds:.0f} s, {counts[0]} rounds ({counts[1]} held) with the settings of their start, "
          f"{counts[2]} writes in the settle window, {counts[3]} refused starts and {counts[4]} control writes "
          f"without START", flush=True)

if __name__ == "__main__":
    main()
