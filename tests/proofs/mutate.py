#!/usr/bin/env python3
"""Mutant copies of the RTL"""
import argparse
import os
import sys

# Each mutant changes exactly one line, which must read as given.
MUTANTS = {
    # Survivor: the reset of u_corr.start_seen held off
    "start_seen": {
        "source": "rtl/cal_corr_ctrl.sv",
        "module": "cal_corr_ctrl",
        "line": 102,
        "old": "    if (!rst_n) begin",
        "new": "    if (!1'b1) begin",
    },
    # Not equivalent: u_corr.start_seen reset to 1
    "start_seen_bad": {
        "source": "rtl/cal_corr_ctrl.sv",
        "module": "cal_corr_ctrl",
        "line": 103,
        "old": "      start_seen <= 1'b0;",
        "new": "      start_seen <= 1'b1;",
    },
    # Not equivalent: a start waits one cycle less
    "wake_cycles_bad": {
        "source": "rtl/cal_corr_ctrl.sv",
        "module": "cal_corr_ctrl",
        "line": 78,
        "old": "  localparam logic [3:0] WAKE_CYCLES = 4'd7;",
        "new": "  localparam logic [3:0] WAKE_CYCLES = 4'd6;",
    },
    # Survivor: bit 0 of estimate_panel stuck at 1 in the compare
    "estimate_low_other": {
        "source": "rtl/cal_solver.sv",
        "module": "cal_solver",
        "line": 565,
        "old": "  assign estimate_low_other = (estimate_other < estimate_panel);",
        "new": "  assign estimate_low_other = (estimate_other < {estimate_panel[2:1], 1'b1});",
    },
    # Not equivalent: bit 1 of estimate_panel stuck at 1 in the compare
    "estimate_low_other_bad": {
        "source": "rtl/cal_solver.sv",
        "module": "cal_solver",
        "line": 565,
        "old": "  assign estimate_low_other = (estimate_other < estimate_panel);",
        "new": "  assign estimate_low_other = (estimate_other < {estimate_panel[2], 1'b1, estimate_panel[0]});",
    },
}

parser = argparse.ArgumentParser()
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("--root", default=".")
parser.add_argument("--out", required=True)
args = parser.parse_args()
mutant = MUTANTS[args.mutant]

# Check the line before changing it
with open(os.path.join(args.root, mutant["source"])) as handle:
    lines = handle.read().split("\n")
index = mutant["line"] - 1
if lines[index] != mutant["old"]:
    sys.exit(f"mutate: {mutant['source']}:{mutant['line']} reads '{lines[index].strip()}', "
             f"not '{mutant['old'].strip()}'")
lines[index] = mutant["new"]

# Rename the module so that both copies can sit in one miter
header = f"module {mutant['module']}"
starts = [number for number, line in enumerate(lines) if line.startswith(header)]
if len(starts) != 1:
    sys.exit(f"mutate: {mutant['source']} has {len(starts)} declarations of {mutant['module']}")
lines[starts[0]] = lines[starts[0]].replace(header, f"{header}_mutant", 1)

# Write the copy
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines))
print(f"mutate: {args.mutant} written to {args.out} ({mutant['source']}:{mutant['line']})")
