#!/usr/bin/env python3
# Root mux and gate timing from a sign-off run

import re
import sys
from pathlib import Path

NAME = "mux_timing"
MODES = ("func_A", "func_B", "scan_shift")
CORNERS = ("SS", "TT", "FF")

REQUEST = r"u_cfg\.rate_b\S*|u_clocks\.u_cfg_reset\.stage\[1\]\S*"

# Synchronizer bounds: name, bound (ps), endpoint, startpoint
BOUNDS = [
    ("core mux, side A", 904.224, r"u_clocks\.u_core_mux\.sync_a\[0\]\S*/D",
     rf"(?:{REQUEST}|u_clocks\.u_core_mux\.sync_b\[1\]\S*)/QN?"),
    ("core mux, side B", 1356.336, r"u_clocks\.u_core_mux\.sync_b\[0\]\S*/D",
     rf"(?:{REQUEST}|u_clocks\.u_core_mux\.sync_a\[1\]\S*)/QN?"),
    ("sample mux, side A", 2034.505, r"u_clocks\.u_smp_mux\.sync_a\[0\]\S*/D",
     rf"(?:{REQUEST}|u_clocks\.u_smp_mux\.sync_b\[1\]\S*)/QN?"),
    ("sample mux, side B", 4069.010, r"u_clocks\.u_smp_mux\.sync_b\[0\]\S*/D",
     rf"(?:{REQUEST}|u_clocks\.u_smp_mux\.sync_a\[1\]\S*)/QN?"),
    ("mux enables to the core root", 904.224, r"u_clocks\.u_mux_state_sync\.stage\[0\]\[\d\]\S*/D",
     r"u_clocks\.u_(?:core|smp)_mux\.sync_[ab]\[1\]\S*/QN?"),
]

# Clock gates: name, ENA pin, whether every mode must time it
GATES = [
    ("core mux gate A", r"u_clocks\.u_core_mux\.u_gate_a/ENA", False),
    ("core mux gate B", r"u_clocks\.u_core_mux\.u_gate_b/ENA", False),
    ("sample mux gate A", r"u_clocks\.u_smp_mux\.u_gate_a/ENA", False),
    ("sample mux gate B", r"u_clocks\.u_smp_mux\.u_gate_b/ENA", False),
    ("clk_corr gate", r"u_clocks\.u_corr_gate\.u_icg/ENA", True),
    ("clk_solver gate", r"u_clocks\.u_solver_gate\.u_icg/ENA", True),
    ("clk_coefmem gate", r"u_clocks\.u_coefmem_gate\.u_icg/ENA", True),
    ("clk_capture gate", r"u_clocks\.u_capture_gate\.u_icg/ENA", True),
    ("clk_stream gate", r"u_clocks\.u_stream_gate\.u_icg/ENA", True),
    ("u_cfg write address gate", r"u_cfg\.u_aw_gate\.u_icg/ENA", True),
    ("u_cfg write data gate", r"u_cfg\.u_w_gate\.u_icg/ENA", True),
    ("u_cfg read data gate", r"u_cfg\.u_read_gate\.u_icg/ENA", True),
    ("u_cfg control gate", r"u_cfg\.u_ctrl_gate\.u_icg/ENA", True),
    ("u_cfg settings gate", r"u_cfg\.u_settings_gate\.u_icg/ENA", True),
    ("u_sched round gate", r"u_sched\.u_round_gate\.u_icg/ENA", True),
    ("u_corr state gate", r"u_corr\.u_state_gate\.u_icg/ENA", True),
]


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def read_slacks(path):
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 7:
            rows.append((fields[1], fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        fail(f"{path} holds no slack rows")
    return rows


def worst(rows, side, endpoint, startpoint=None):
    slacks = [slack for row_side, _, slack, end, start in rows
              if row_side == side and re.fullmatch(endpoint, end)
              and (startpoint is None or re.fullmatch(startpoint, start))]
    return min(slacks) if slacks else None


def cell(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    if len(sys.argv) != 2:
        fail("give the sign-off run's output folder")
    run = Path(sys.argv[1])
    columns = [(mode, corner) for mode in MODES for corner in CORNERS]
    bound_rows = []
    gate_rows = []
    missing = []

    for mode, corner in columns:
        path = run / "timing" / mode / corner / "sta.tsv"
        if not path.is_file():
            fail(f"no timing facts at {path}")
        print(f"{NAME}: reading {path}", flush=True)
        rows = read_slacks(path)

        # Worst slack of each bound
        for index, (name, bound, endpoint, startpoint) in enumerate(BOUNDS):
            slack = worst(rows, "max", endpoint, startpoint)
            if slack is None:
                missing.append(f"{mode} {corner}: no path under the bound of the {name}")
            if len(bound_rows) <= index:
                bound_rows.append([name, f"{bound:.1f}"])
            bound_rows[index].append(cell(slack))

        # Setup and hold at each gate's enable
        for index, (name, pin, always) in enumerate(GATES):
            setup = worst(rows, "max", pin)
            hold = worst(rows, "min", pin)
            if always and (setup is None or hold is None):
                missing.append(f"{mode} {corner}: no setup or hold check at the {name}")
            if len(gate_rows) <= index:
                gate_rows.append([name])
            gate_rows[index].append(f"{cell(setup)} / {cell(hold)}")

        # Each mux must have one side timed
        for mux in ("core", "sample"):
            timed = [row for row in gate_rows if row[0].startswith(mux) and row[-1] != "- / -"]
            if not timed:
                missing.append(f"{mode} {corner}: neither side of the {mux} mux gate is timed")

    # Print both tables
    header = [f"{mode} {corner}" for mode, corner in columns]
    print(f"{NAME}: worst slack (ps) under each synchronizer bound", flush=True)
    print("\t".join(["bound", "limit"] + header))
    for row in bound_rows:
        print("\t".join(row))
    print(f"{NAME}: setup / hold slack (ps) at each clock gate's enable, '-' where the pin is held constant")
    print("\t".join(["gate"] + header))
    for row in gate_rows:
        print("\t".join(row))
    for message in missing:
        print(f"{NAME}: {message}", flush=True)
    if missing:
        fail(f"{len(missing)} cells of the tables have no path in the reports")
    print(f"{NAME}: done, {len(BOUNDS)} bounds and {len(GATES)} gates in {len(columns)} mode and corner pairs")


if __name__ == "__main__":
    main()
