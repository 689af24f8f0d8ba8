#!/usr/bin/env python3
# Scan shift check on the final netlist

import csv
import os
import re
import signal
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts"))
from netlist_spares import read_instances, read_ports, spare_faults
NAME = "scan_shift"
TIME_LIMIT_S = 1800
CHAINS = 16


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")

    # Flops set the shift length; lockup latches pass data within the cycle
    lengths = []
    inverted = []
    for index in range(CHAINS):
        rows = sorted(chains[index], key=lambda row: int(row["position"]))
        flops = [row for row in rows if row["cell"].startswith("SDF")]
        if not flops:
            fail(f"chain {index} holds no scan flop")
        lengths.append(len(flops))
        inverted.append(int(flops[-1]["inverted"]))
    return chains, lengths, inverted


def flop_names(instances):
    return {name for master, name, _ in instances if master.startswith("SDF")}


def main():
    command = os.environ.get("SIM_COMMAND")
    file_list = os.environ.get("FILE_LIST")
    if not command or not file_list:
        fail("SIM_COMMAND and FILE_LIST must be set (run it through make check-scan-shift)")
    netlist = Path(os.environ.get("SCAN_NETLIST") or "")
    chain_list = Path(os.environ.get("SCAN_CHAINS") or "")
    if not netlist.is_file():
        fail(f"no final netlist at '{netlist}', build the layout first")
    if not chain_list.is_file():
        fail(f"no chain list at '{chain_list}', build the layout first")
    work = Path(file_list).parent
    work.mkdir(parents=True, exist_ok=True)
    print(f"{NAME}: netlist {netlist}", flush=True)
    print(f"{NAME}: chains {chain_list}", flush=True)

    chains, lengths, inverted = read_chains(chain_list)
    models = Path(os.environ.get("KIT_MODELS", ""))
    cells = sorted(models.glob("asap7sc7p5t_*.v")) + [models / "empty.v"]
    if not all(path.is_file() for path in cells) or len(cells) < 2:
        fail(f"no kit cell models in '{models}'")
    text = netlist.read_text()

    # Add a spare flop with its data input on a working net for the bad run of the spares
    if os.environ.get("BAD") == "spare":
        anchor = text.rfind("endmodule")
        net = re.search(r"\.D\((\w+)\)", text).group(1)
        text = text[:anchor] + f" SDFHx1_ASAP7_75t_R spare_damage_flop (.CLK(1'b0), .D({net}), .SE(1'b0), " \
                               f".SI(1'b0));\n" + text[anchor:]
        print(f"{NAME}: BAD given, spare_damage_flop added with its D on {net} in the copy", flush=True)
        # and a spare flop of group 99 tied to the tie cell of group 98
        anchor = text.rfind("endmodule")
        text = text[:anchor] + " wire spare_g98_tie_lo;\n TIELOx1_ASAP7_75t_R spare_g98_tielo_0 (.L(spare_g98_tie_lo));\n" \
                               " SDFHx1_ASAP7_75t_R spare_g99_sdff_0 (.CLK(spare_g98_tie_lo), .D(spare_g98_tie_lo), " \
                               ".SE(spare_g98_tie_lo), .SI(spare_g98_tie_lo));\n" + text[anchor:]
        print(f"{NAME}: BAD given, spare_g99_sdff_0 added on the tie cell of group 98 in the copy", flush=True)

    # Every scan flop of the netlist must be on a chain, except spares with every input tied and every output open
    instances = read_instances(text)
    faults = spare_faults(instances, read_ports(models))
    broken = sorted(name for name, found in faults.items() if found)
    for name in broken[:10]:
        print(f"MISS: spare cell {name} is not tied and open: {'; '.join(faults[name])}", flush=True)
    if len(broken) > 10:
        print(f"MISS: {len(broken) - 10} more spare cells not tied and open", flush=True)
    spares = [(master, name) for master, name, _ in instances if name in faults and not faults[name]]
    spare_flops = sum(1 for master, _ in spares if master.startswith("SDF"))
    netlist_flops = sum(1 for master, name, _ in instances
                        if master.startswith("SDF") and not (name in faults and not faults[name]))
    listed_flops = sum(lengths)
    print(f"{NAME}: {listed_flops} flops listed on chains, {netlist_flops} scan flops in the netlist besides "
          f"{spare_flops} spare flops ({len(spares)} spare cells, tied and open)", flush=True)
    flops = flop_names(instances)
    if netlist_flops - listed_flops != sum(1 for name in broken if name in flops):
        fail(f"the netlist has {netlist_flops} scan flops and the chains list {listed_flops}")

    # Map every threshold flavour to the kit's one set of models
    text = re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)

    # Cut chain 0 in the middle for the bad run, tying one scan input low
    if os.environ.get("BAD") == "1":
        flops = [row for row in chains[0] if row["cell"].startswith("SDF")]
        victim = re.sub(r"\\(.)", r"\1", flops[len(flops) // 2]["instance"])
        start = max(text.find("\\" + victim + " "), text.find(" " + victim + " "))
        pin = text.find(".SI(", start)
        if start < 0 or pin < 0:
            fail(f"cannot find {victim} in the netlist to break it")
        text = text[:pin] + ".SI(1'b0)" + text[text.find(")", pin) + 1:]
        print(f"{NAME}: BAD given, scan input of {victim} (chain 0) tied low in the copy", flush=True)
    mapped = work / "netlist.v"
    mapped.write_text(text)

    # Chain table for the testbench
    package = work / "scan_chains_pkg.sv"
    package.write_text(
        "`timescale 1ns/1ps\n"
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {CHAINS};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(value) for value in inverted)}}};\n"
        "endpackage\n")

    # Simulate
    macros = sorted((ROOT / "rtl" / "models").glob("*.v"))
    sources = [package, HERE / "tb_scan_shift.sv", mapped] + macros + cells
    Path(file_list).write_text("".join(f"{path}\n" for path in sources))
    print(f"{NAME}: {command}", flush=True)
    lines = []
    process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    timer = threading.Timer(TIME_LIMIT_S, os.killpg, (process.pid, signal.SIGKILL))
    timer.start()
    with open(work / f"{NAME}.log", "w") as log:
        for line in process.stdout:
            print(line, end="", flush=True)
            log.write(line)
            lines.append(line.rstrip("\n"))
    code = process.wait()
    overran = not timer.is_alive()
    timer.cancel()
    if overran:
        fail(f"simulation ran past {TIME_LIMIT_S} s")
    if code != 0:
        fail(f"simulator exit code {code}")
    if f"{NAME}: PASS" not in lines:
        fail("no pass line from the testbench")
    if broken:
        print(f"{NAME}: FAIL, the chains shift, but {len(broken)} cells named as spares are not tied and open",
              flush=True)
        sys.exit(1)
    print(f"{NAME}: PASS ({CHAINS} chains, {listed_flops} flops)", flush=True)


if __name__ == "__main__":
    main()
