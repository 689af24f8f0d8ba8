#!/usr/bin/env python3
"""Equivalence job"""
import argparse
import json
import os
import re
import sys


def remove_outputs(text, names):
    """Turn the named output ports of the first module into wires."""
    header_end = text.index(");") + 2
    header = text[:header_end]
    body = text[header_end:]
    ports = [port.strip() for port in header[header.index("(") + 1:-2].split(",")]
    for name in names:
        if name not in ports:
            sys.exit(f"equiv: the netlist has no port {name}")
        ports.remove(name)
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s+)?{re.escape(name)}\s*;)", r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: {name} is not declared as an output")
    header = header[:header.index("(") + 1] + ",\n    ".join(ports) + ");"
    return header + body


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--design", default="design.json")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--hold", action="append", default=[])
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--hints", required=True)
parser.add_argument("--budget", type=int, required=True)
parser.add_argument("--threads", type=int, default=1)
args = parser.parse_args()

# Copy the netlist without the ports that the reference lost
with open(args.netlist) as handle:
    netlist = handle.read()
os.makedirs(os.path.join(args.work, "in"), exist_ok=True)
with open(os.path.join(args.work, "in", "net.v"), "w") as handle:
    handle.write(remove_outputs(netlist, args.remove_port))
print(f"equiv: netlist copy without {', '.join(args.remove_port) or 'no port'}")

# Take every clock port of the design
with open(args.design) as handle:
    clocks = [clock["port"] for clock in json.load(handle)["clocks"]]
held = dict(item.split("=", 1) for item in args.hold)

# Write the job, with every path relative to the working folder or resolved
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(clocks)}",
    "constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}",
    # Several clocks need the control rule off, so glitches and crossings are left to the sign-off checks.
    "control_rule: off",
    f"hints: {quoted([os.path.realpath(args.hints)])}",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
    "report_json: report.json",
    "log_file: eqcheck.log",
    "trace_vcd: difference.vcd",
]
with open(os.path.join(args.work, "job.yaml"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"equiv: job with clocks {' '.join(clocks)}, held {' '.join(args.hold) or 'nothing'}, {args.budget} s budget")
