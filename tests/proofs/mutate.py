#!/usr/bin/env python3
"""Mutant copies of the RTL"""
import argparse
import os
import shutil
import sys

# Each mutant changes one line, or the few lines listed under edits, each of which must read as given.
MUTANTS = {
    # Survivor: the reset of u_corr.start_seen held off
    "start_seen": {
        "source": "rtl/cal_corr_ctrl.sv",
        "module": "cal_corr_ctrl",
        "line": 110,
        "old": "    if (!rst_n) begin",
        "new": "    if (!1'b1) begin",
    },
    # Not equivalent: u_corr.start_seen reset to 1
    "start_seen_bad": {
        "source": "rtl/cal_corr_ctrl.sv",
        "module": "cal_corr_ctrl",
        "line": 111,
        "old": "      start_seen <= 1'b0;",
        "new": "      start_seen <= 1'b1;",
    },
    # Not equivalent: a start waits one cycle less
    "wake_cycles_bad": {
        "source": "rtl/cal_corr_ctrl.sv",
        "module": "cal_corr_ctrl",
        "line": 79,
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
    # Survivor: diff_valid of u_solver taken from log3_op[0] alone
    "diff_valid": {
        "source": "rtl/cal_solver.sv",
        "module": "cal_solver",
        "line": 427,
        "old": "      diff_valid <= log3_valid & log3_op[0];",
        "new": "      diff_valid <= 1'b1 & log3_op[0];",
    },
    # Not equivalent: diff_valid of u_solver taken from log3_op[1] instead of log3_op[0]
    "diff_valid_bad": {
        "source": "rtl/cal_solver.sv",
        "module": "cal_solver",
        "line": 427,
        "old": "      diff_valid <= log3_valid & log3_op[0];",
        "new": "      diff_valid <= log3_valid & log3_op[1];",
    },
    # Not equivalent: diff_valid of u_solver taken from log2_valid in place of log3_valid
    "diff_valid_early": {
        "source": "rtl/cal_solver.sv",
        "module": "cal_solver",
        "line": 427,
        "old": "      diff_valid <= log3_valid & log3_op[0];",
        "new": "      diff_valid <= log2_valid & log3_op[0];",
    },
    # Survivor: u_corr.draining keeps its else branch through the core reset and the stop of an abort
    "draining": {
        "source": "rtl/cal_corr_ctrl.sv",
        "module": "cal_corr_ctrl",
        "line": 604,
        "old": "      draining      <= 1'b0;",
        "new": "      draining      <= !(draining && int'(drain_lane) == LANES - 1) && ((result_arrived && tag_bin[0]) || draining);",
    },
    # Survivor: u_cfg.guard follows the GUARD register in every cycle, not only on an accepted start
    "guard": {
        "source": "rtl/cal_cfg_regs.sv",
        "module": "cal_cfg_regs",
        "edits": [
            (296, "    end else if (start_accept) begin", "    end else begin"),
            (298, "      timeout <= timeout_reg;", "      if (start_accept) begin timeout <= timeout_reg;"),
            (304, "    end", "    end end"),
        ],
    },
}

parser = argparse.ArgumentParser()
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("--root", default=".")
parser.add_argument("--out", required=True)
parser.add_argument("--rtl-copy", action="store_true",
                    help="write a copy of every RTL file into the folder --out, with the module names kept")
args = parser.parse_args()
mutant = MUTANTS[args.mutant]
edits = mutant.get("edits") or [(mutant["line"], mutant["old"], mutant["new"])]

# Check each line before changing it
with open(os.path.join(args.root, mutant["source"])) as handle:
    lines = handle.read().split("\n")
for line, old, new in edits:
    if lines[line - 1] != old:
        sys.exit(f"mutate: {mutant['source']}:{line} reads '{lines[line - 1].strip()}', not '{old.strip()}'")
    lines[line - 1] = new
first_line = edits[0][0]

# Copy the whole RTL for a simulation
if args.rtl_copy:
    os.makedirs(args.out, exist_ok=True)
    source_folder = os.path.join(args.root, os.path.dirname(mutant["source"]))
    for name in sorted(os.listdir(source_folder)):
        if name.endswith(".sv") and name != os.path.basename(mutant["source"]):
            shutil.copyfile(os.path.join(source_folder, name), os.path.join(args.out, name))
    with open(os.path.join(args.out, os.path.basename(mutant["source"])), "w") as handle:
        handle.write("\n".join(lines))
    print(f"mutate: {args.mutant} in a copy of the RTL in {args.out} ({mutant['source']}:{first_line})")
    sys.exit(0)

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
print(f"mutate: {args.mutant} written to {args.out} ({mutant['source']}:{first_line})")
