#!/usr/bin/env python3
# Held data and synchronizer input check

import os
import re
import signal
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
NAME = "held_data"
TIME_LIMIT_S = 600


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def sources():
    rtl_dir = Path(os.environ.get("RTL_DIR", ROOT / "rtl"))
    rtl = sorted(rtl_dir.glob("*.sv"))
    if not rtl:
        fail(f"no RTL in {rtl_dir}")
    packages = [path for path in rtl if path.stem.endswith("_pkg")]
    models = sorted((rtl_dir / "models").glob("*.v"))
    kit = Path(os.environ.get("KIT_MODELS", ""))
    cells = sorted(kit.glob("asap7sc7p5t_*.v"))
    if not cells:
        fail(f"no kit cell models in '{kit}'")
    rest = [path for path in rtl if path not in packages]
    benches = [HERE / "sync_input_monitor.sv", HERE / "held_data_monitor.sv", HERE / "tb_held_data.sv"]
    return benches + packages + rest + models + cells


def clock_gates():
    rtl_dir = Path(os.environ.get("RTL_DIR", ROOT / "rtl"))
    pattern = re.compile(r"^\s*cal_(?:clock|leaf)_gate\b(?:\s*#\s*\(.*?\))?\s+(\w+)\s*\(", re.M | re.S)
    names = []
    for path in sorted(rtl_dir.glob("*.sv")):
        names += pattern.findall(path.read_text())
    return names


def run(command, log_path):
    print(f"{NAME}: {command}", flush=True)
    lines = []
    process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)

    # Kill the whole simulator group when it overruns
    timer = threading.Timer(TIME_LIMIT_S, os.killpg, (process.pid, signal.SIGKILL))
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            print(line, end="", flush=True)
            log.write(line)
            lines.append(line.rstrip("\n"))
    code = process.wait()
    overran = not timer.is_alive()
    timer.cancel()
    if overran:
        fail(f"simulation ran past {TIME_LIMIT_S} s")
    return code, lines


def main():
    command = os.environ.get("SIM_COMMAND")
    file_list = os.environ.get("FILE_LIST")
    if not command or not file_list:
        fail("SIM_COMMAND and FILE_LIST must be set (run it through make check-held-data)")

    # Write the file list
    file_list = Path(file_list)
    file_list.parent.mkdir(parents=True, exist_ok=True)
    file_list.write_text("".join(f"{path}\n" for path in sources()))

    # Simulate and judge the output
    code, lines = run(command, file_list.parent / f"{NAME}.log")
    figures = [line for line in lines if line.startswith("FIGURE ")]
    if code != 0:
        fail(f"simulator exit code {code}")
    if f"{NAME}: PASS" not in lines:
        fail("no pass line from the testbench")
    if not figures:
        fail("no figures from the testbench")

    # Every root and leaf gate of the RTL must be among those checked in scan shift
    gates = clock_gates()
    if not gates:
        fail("no cal_clock_gate or cal_leaf_gate instance found in the RTL")
    checked = [line.split()[3] for line in lines if line.startswith(f"{NAME}: scan gate ")]
    missing = [gate for gate in gates if not any(name.split(".")[-1] == gate for name in checked)]
    if missing:
        fail(f"clock gates not checked in scan shift: {', '.join(missing)}")
    print(f"{NAME}: {len(gates)} clock gates of the RTL checked in scan shift", flush=True)
    print(f"{NAME}: PASS ({len(figures)} figures)", flush=True)


if __name__ == "__main__":
    main()
