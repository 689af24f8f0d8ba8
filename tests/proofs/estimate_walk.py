#!/usr/bin/env python3
"""Estimate walk of the solver as a module of its own"""
import argparse
import sys

# Signals of the walk that the rest of the solver reads
OUTPUTS = [
    ("bins", 3), ("panel", 3), ("other", 3), ("reading", 1), ("read_go", 1), ("low_other", 1),
    ("low", 3), ("high", 3), ("index", 5), ("first", 1), ("last", 1),
]


def block(lines, first_line, end_line):
    """Lines from the one that reads first_line up to and including the next that reads end_line."""
    matches = [number for number, line in enumerate(lines) if line == first_line]
    if len(matches) != 1:
        sys.exit(f"estimate_walk: {len(matches)} lines read '{first_line.strip()}'")
    start = matches[0]
    for number in range(start, len(lines)):
        if lines[number] == end_line:
            return lines[start:number + 1]
    sys.exit(f"estimate_walk: no '{end_line.strip()}' after '{first_line.strip()}'")


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("--module", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.read().split("\n")

# Take the phase type, the pair table, the declarations and the walk as written
phase_type = block(lines, "  typedef enum logic [2:0] {", "  } solver_phase_t;")
pair_base = block(lines, "  localparam logic [4:0] PAIR_BASE [8] = '{", "  };")
declarations = block(lines, "  // Per-bin panel estimates, one panel at a time", "")
walk = block(lines, "  // Walk panel by panel, the other panel in rising order", "  end")

# Leave the walk's inputs from the rest of the solver free
text = [f"module {args.module} ("]
text += ["  input  logic       clk,", "  input  logic       rst_n,", "  input  logic       flush,",
         "  input  logic       lane_upper,", "  input  logic [2:0] phase,"]
text += [f"  output logic [{width - 1}:0] walk_{name}," if width > 1 else f"  output logic       walk_{name},"
         for name, width in OUTPUTS]
text[-1] = text[-1].rstrip(",")
text += [");", ""]
text += phase_type + [""] + pair_base + [""]
text += ["  solver_phase_t solver_phase;", "", "  assign solver_phase = solver_phase_t'(phase);", ""]
text += declarations + walk + [""]
text += [f"  assign walk_{name} = estimate_{name};" for name, _ in OUTPUTS]
text += ["", "endmodule", ""]

with open(args.out, "w") as handle:
    handle.write("\n".join(text))
print(f"estimate_walk: {args.module} from {args.source} written to {args.out}")
