#!/usr/bin/env python3
"""Solver copy with the pair difference pipeline cut free"""
import argparse
import re
import sys

# Signals that feed the pipeline from the rest of the solver, each taken from the miter instead
CUTS = [
    ("  assign flush = table_ready & (round_start | round_abort);",
     "  assign flush = diff_valid_miter.flush;"),
    ("  assign pair_work = (solver_phase == PHASE_ROUND) & ~pair_turn[3] & (pair_turn < turns_done);",
     "  assign pair_work = diff_valid_miter.pair_work;"),
    ("  assign cordic_in_valid = twiddle_issue | norm3_valid | coef_issue_valid;",
     "  assign cordic_in_valid = diff_valid_miter.rotation_valid | norm3_valid;"),
]
ASSERTIONS = 3

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()

# Drop the labelled concurrent assertions, which the prover's front end does not read, keeping the line count
pattern = re.compile(r"^[ \t]*\w+[ \t]*:[ \t]*assert[ \t]+property\b[^;]*;", re.MULTILINE)
dropped = pattern.findall(text)
if len(dropped) != ASSERTIONS:
    sys.exit(f"solver_cuts: {args.source} holds {len(dropped)} assertions, not {ASSERTIONS}")
text = pattern.sub(lambda match: "\n" * match.group(0).count("\n"), text)

# Replace each driver by the miter's free signal
lines = text.split("\n")
for old, new in CUTS:
    matches = [number for number, line in enumerate(lines) if line == old]
    if len(matches) != 1:
        sys.exit(f"solver_cuts: {len(matches)} lines of {args.source} read '{old.strip()}'")
    lines[matches[0]] = new

with open(args.out, "w") as handle:
    handle.write("\n".join(lines))
print(f"solver_cuts: {args.source} written to {args.out}, {len(dropped)} assertions dropped, {len(CUTS)} cuts")
