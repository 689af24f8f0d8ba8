#!/usr/bin/env python3
"""Mutant proof run"""
import argparse
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("job")
parser.add_argument("--task", default="")
parser.add_argument("--folder", required=True)
parser.add_argument("--expect", choices=["equivalent", "different"], required=True)
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("--correspondence", type=int, default=0,
                    help="after a short check, prove by signal correspondence over this many frames")
args = parser.parse_args()

# Run the prover with a wall-clock limit
command = ["sby", "-f", args.job] + ([args.task] if args.task else [])
print(f"proof: {' '.join(command)} in {args.folder}, limit {args.timeout} s", flush=True)
start = time.monotonic()
try:
    with open(f"{args.folder}/sby_{args.task or 'job'}.log", "w") as log:
        status = subprocess.run(command, cwd=args.folder, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    status = None
except FileNotFoundError:
    sys.exit("proof: FAIL, the prover is not installed")
seconds = time.monotonic() - start

# Only a proof or a counterexample decides, anything else fails
if status is None:
    sys.exit(f"proof: FAIL, undecided after {seconds:.0f} s")
if status == 0:
    outcome = "equivalent"
elif status == 2:
    outcome = "different"
else:
    sys.exit(f"proof: FAIL, the prover ended with status {status} after {seconds:.0f} s (see {args.folder}/sby_{args.task or 'job'}.log)")

# Prove the model that the prover wrote by k-step signal correspondence under its constraints
if outcome == "equivalent" and args.correspondence:
    job_folder = args.job.removesuffix(".sby") + (f"_{args.task}" if args.task else "")
    model = f"{job_folder}/model/design_aiger.aig"
    script = f"read_aiger {model}; scorr -c -F {args.correspondence}; fold; strash; print_stats; dprove"
    print(f"proof: signal correspondence over {args.correspondence} frames on {model}", flush=True)
    try:
        with open(f"{args.folder}/correspondence_{args.task}.log", "w") as log:
            subprocess.run(["yosys-abc", "-c", script], cwd=args.folder, stdout=log, stderr=subprocess.STDOUT,
                           timeout=max(1, args.timeout - int(seconds)), env={**os.environ, "TMPDIR": "/tmp"})
    except subprocess.TimeoutExpired:
        sys.exit(f"proof: FAIL, signal correspondence undecided after {time.monotonic() - start:.0f} s")
    except FileNotFoundError:
        sys.exit("proof: FAIL, the sequential prover is not installed")
    seconds = time.monotonic() - start
    with open(f"{args.folder}/correspondence_{args.task}.log") as log:
        result = log.read()
    if "UNSATISFIABLE" in result or "Networks are equivalent" in result:
        outcome = "equivalent"
    elif "SATISFIABLE" in result or "NOT EQUIVALENT" in result:
        outcome = "different"
    else:
        sys.exit(f"proof: FAIL, signal correspondence undecided after {seconds:.0f} s "
                 f"(see {args.folder}/correspondence_{args.task}.log)")
print(f"proof: {outcome} in {seconds:.0f} s", flush=True)
if outcome != args.expect:
    sys.exit(f"proof: FAIL, expected {args.expect}")
print(f"proof: PASS, {outcome} as expected")
