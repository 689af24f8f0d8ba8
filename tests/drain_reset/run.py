#!/usr/bin/env python3
# Core reset and abort in a response drain

import os
import signal
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
NAME = "drain_reset"
TIME_LIMIT_S = 600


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
    return [HERE / "tb_drain_reset.sv"] + rtl + models + cells


# Copy the RTL with the reset and stop of u_corr.draining taken away
def plant_fault(work):
    target = work / "rtl_bad"
    command = [sys.executable, str(ROOT / "tests" / "proofs" / "mutate.py"), "draining", "--root", str(ROOT),
               "--rtl-copy", "--out", str(target)]
    if subprocess.run(command).returncode != 0:
        fail("the draining mutant could not be planted")
    return target


def main():
    command = os.environ.get("SIM_COMMAND")
    file_list = os.environ.get("FILE_LIST")
    if not command or not file_list:
        fail("SIM_COMMAND and FILE_LIST must be set (run it through make check-drain-reset)")
    file_list = Path(file_list)
    work = file_list.parent
    work.mkdir(parents=True, exist_ok=True)

    # Write the file list
    rtl_dir = plant_fault(work) if os.environ.get("BAD") else ROOT / "rtl"
    file_list.write_text("".join(f"{path}\n" for path in sources(rtl_dir)))

    # Simulate and keep the log
    print(f"{NAME}: {command}", flush=True)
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

    # Judge the testbench's verdict and that every case was reached
    if overran:
        fail(f"simulation ran past {TIME_LIMIT_S} s")
    misses = [line for line in lines if line.startswith(f"{NAME}: ") and line.endswith("expected none")]
    for line in misses:
        print(f"MISS: {line.split(': ', 1)[1]}", flush=True)
    if misses:
        fail(f"{len(misses)} cases with late response writes")
    if code != 0:
        fail(f"simulator exit code {code}")
    if f"{NAME}: PASS" not in lines:
        fail("no pass line from the testbench")
    watched = [line for line in lines if "response macro write" in line]
    resets = [line for line in lines if line.startswith(f"{NAME}: rst_n at")]
    draining_stops = [line for line in lines if "draining 1" in line]
    if len(watched) != 10 or len(resets) != 4:
        fail(f"{len(resets)} resets and {len(watched)} watched windows, expected 4 and 10")
    if not draining_stops:
        fail("no abort met a drain")
    print(f"{NAME}: PASS, 4 resets and {len(draining_stops)} aborts in a drain, no late response write", flush=True)


if __name__ == "__main__":
    main()
