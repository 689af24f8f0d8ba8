#!/usr/bin/env python3
# Round count past 128

import json
import os
import re
import signal
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NAME = "rounds"
TIME_LIMIT_S = 1200


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def sources(rtl_dir):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [rtl_dir / Path(name).name for name in design["files"]]
    missing = [str(path) for path in rtl if not path.exists()]
    if missing:
        fail(f"missing RTL: {', '.join(missing)}")
    models = sorted((ROOT / "rtl" / "models").glob("*.v"))
    kit = Path(os.environ.get("KIT_MODELS", ""))
    cells = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not cells:
        fail(f"no kit cell models in '{kit}'")
    bench = [ROOT / name for name in design["bench"]["files"]]
    return models + cells + rtl + bench


# Copy the RTL with bit 7 of the solver's round count held at 0
def plant_fault(rtl_dir, work):
    target = work / "rtl_bad"
    target.mkdir(parents=True, exist_ok=True)
    for path in rtl_dir.glob("*.sv"):
        (target / path.name).write_text(path.read_text())
    solver = target / "cal_solver.sv"
    text = solver.read_text()
    changed, count = re.subn(r"rounds <= rounds \+ 8'd1;", "rounds <= (rounds + 8'd1) & 8'h7f;", text)
    if count != 1:
        fail(f"the round count increment was found {count} times in {solver}, not once")
    solver.write_text(changed)
    print(f"{NAME}: planted fault, bit 7 of u_solver.rounds held at 0 in {solver}", flush=True)
    return target


def main():
    command = os.environ.get("SIM_COMMAND")
    file_list = os.environ.get("FILE_LIST")
    if not command or not file_list:
        fail("SIM_COMMAND and FILE_LIST must be set (run it through make check-rounds)")
    file_list = Path(file_list)
    work = file_list.parent
    work.mkdir(parents=True, exist_ok=True)

    # Write the file list
    rtl_dir = ROOT / "rtl"
    if os.environ.get("BAD"):
        rtl_dir = plant_fault(rtl_dir, work)
    file_list.write_text("".join(f"{path}\n" for path in sources(rtl_dir)))

    # Simulate from the repository root, where the bench finds its cases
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
            if re.search(r"rounds: (\d+ rounds|seed|round \d*0 done)", line) or "rror" in line:
                print(line, end="", flush=True)
    code = process.wait()
    overran = not timer.is_alive()
    timer.cancel()

    # Judge the bench's own verdict, since the simulator's exit code alone does not carry it
    if overran:
        fail(f"simulation ran past {TIME_LIMIT_S} s")
    if code != 0:
        fail(f"simulator exit code {code}")
    failures = [line for line in lines if line.startswith("BENCH FAIL [")]
    for line in failures[:5]:
        print(f"MISS: {line}", flush=True)
    if failures or "BENCH PASS" not in lines:
        fail(f"the bench did not pass, {len(failures)} failures")
    done = [line for line in lines if re.search(r"rounds: \d+ rounds, ROUNDS reads", line)]
    if not done:
        fail("no round count line from the bench")
    print(f"{NAME}: PASS, {done[-1].split('rounds: ', 1)[1]}", flush=True)


if __name__ == "__main__":
    main()
