#!/usr/bin/env python3
"""Output ports' hold timing of an ECO against its release, split into its parts.

The port budgets count from the clock arrival at one reference register, the one nearest the mean arrival at the
session's corner. An output's hold slack therefore moves both with its own path and with the choice of that register.
This report times every output port in each mode at FF and SS on both layouts (scripts/port_reference.tcl) and
splits each change of slack into the change of data arrival, of the reference register's clock arrival and of the
reconvergence credit. For each clock it also lists how far the nearest registers lie from the mean arrival, which
shows how small a change of clock arrival can make a layout count from another register. It is a report, not a check: it passes or fails nothing of the ECO's targets, and stops with
an error only when a session or a table cannot be read.

    port_reference.py --base-def D --base-signoff S --def D --signoff S --work W
"""

import argparse
import csv
import os
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
MODES = ["func_A", "func_B", "scan_shift"]
CORNERS = {"FF": "FAST_LIBS", "SS": "SLOW_LIBS"}
COLUMNS = ["mode", "corner", "port", "slack_ps", "arrival_ps", "reference", "reference_ps", "credit_ps"]
RANKING = ["mode", "corner", "clock", "registers", "rank", "register", "offset_ps"]
LIMIT_S = 1800
NAME = "port-reference"


def say(message):
    print(f"{NAME}: {message}", flush=True)


def session(layout_def, signoff, mode, corner, table, log):
    command = os.environ.get("HOLD_SESSION", "")
    if not command:
        raise SystemExit(f"{NAME}: FAIL, HOLD_SESSION is not set (run it through make)")
    spef = Path(signoff) / "parasitics" / f"{corner}.spef"
    for path in (Path(layout_def), spef):
        if not path.is_file():
            raise SystemExit(f"{NAME}: FAIL, {path} not found")
    env = dict(os.environ, HOLD_MODE=mode, HOLD_CORNER=corner, HOLD_DEF=str(layout_def), HOLD_SPEF=str(spef),
               HOLD_SDC=str(ROOT / "constraints" / f"{mode}.sdc"), HOLD_LIBS=os.environ.get(CORNERS[corner], ""),
               PORT_TABLE=str(table))
    with open(log, "w") as handle:
        return subprocess.Popen(shlex.split(command) + [str(HERE / "port_reference.tcl")], stdout=handle,
                                stderr=subprocess.STDOUT, env=env)


def read(table, log):
    if not Path(table).is_file() or "session done" not in Path(log).read_text():
        raise SystemExit(f"{NAME}: FAIL, the session did not finish, see {log}")
    with open(table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"{NAME}: FAIL, {table} does not have the columns {' '.join(COLUMNS)}")
        rows = {}
        for number, row in enumerate(reader, 2):
            try:
                for key in ("slack_ps", "arrival_ps", "reference_ps", "credit_ps"):
                    row[key] = float(row[key])
            except (TypeError, ValueError):
                raise SystemExit(f"{NAME}: FAIL, {table}:{number}: unreadable line")
            rows[row["port"]] = row
    if not rows:
        raise SystemExit(f"{NAME}: FAIL, {table} holds no port")
    return rows


def read_ranking(table):
    """The five registers of each clock nearest its mean arrival, as {clock: (registers, [(offset, register)])}."""
    path = Path(table).with_name(Path(table).stem + "_ranking.tsv")
    if not path.is_file():
        raise SystemExit(f"{NAME}: FAIL, {path} not found")
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != RANKING:
            raise SystemExit(f"{NAME}: FAIL, {path} does not have the columns {' '.join(RANKING)}")
        clocks = {}
        for number, row in enumerate(reader, 2):
            try:
                count, offset = int(row["registers"]), float(row["offset_ps"])
            except (TypeError, ValueError):
                raise SystemExit(f"{NAME}: FAIL, {path}:{number}: unreadable line")
            clocks.setdefault(row["clock"], (count, []))[1].append((offset, row["register"]))
    if not clocks:
        raise SystemExit(f"{NAME}: FAIL, {path} holds no clock")
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-signoff", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--parallel", type=int, default=4)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    say(f"release {args.base_def} with {args.base_signoff}/parasitics")
    say(f"ECO {args.def_path} with {args.signoff}/parasitics")

    jobs = []
    for side, layout_def, signoff in (("release", args.base_def, args.base_signoff),
                                      ("eco", args.def_path, args.signoff)):
        for mode in MODES:
            for corner in CORNERS:
                stem = work / f"{side}_{mode}_{corner}"
                jobs.append((side, mode, corner, layout_def, signoff, f"{stem}.tsv", f"{stem}.log"))
    running = []
    for job in jobs:
        while len(running) >= args.parallel:
            running.pop(0).wait(timeout=LIMIT_S)
        running.append(session(job[3], job[4], job[1], job[2], job[5], job[6]))
    for process in running:
        process.wait(timeout=LIMIT_S)
    tables = {(side, mode, corner): read(table, log) for side, mode, corner, _, _, table, log in jobs}
    rankings = {(side, mode, corner): read_ranking(table) for side, mode, corner, _, _, table, _ in jobs}

    say("per layout, mode and corner: each clock's register nearest its mean arrival, which the budgets count from, "
        "and how much further off the next one lies (ps)")
    for side in ("release", "eco"):
        for mode in MODES:
            for corner in CORNERS:
                for clock, (count, nearest) in sorted(rankings[(side, mode, corner)].items()):
                    first = nearest[0]
                    gap = nearest[1][0] - first[0] if len(nearest) > 1 else float("nan")
                    say(f"  {side} {mode} {corner} {clock}: {count} registers, nearest {first[1]} at "
                        f"{first[0]:.4f}, next {gap:+.4f} further, fifth at {nearest[-1][0]:.4f}")

    say("per mode and corner: reference register of the worst-changed output in each layout, and that output's "
        "slack change split into data arrival, reference clock arrival and reconvergence credit (ps)")
    for mode in MODES:
        for corner in CORNERS:
            base = tables[("release", mode, corner)]
            eco = tables[("eco", mode, corner)]
            common = sorted(set(base) & set(eco))
            if set(base) != set(eco):
                say(f"  {mode} {corner}: ports timed in only one layout: {sorted(set(base) ^ set(eco))}")
            changes = sorted((eco[p]["slack_ps"] - base[p]["slack_ps"], p) for p in common)
            over = [p for change, p in changes if change < -0.5]
            same = sum(1 for p in common if base[p]["reference"] == eco[p]["reference"])
            change, port = changes[0]
            b, e = base[port], eco[port]
            say(f"  {mode} {corner}: {len(common)} outputs, {len(over)} more than 0.5 ps worse, "
                f"{same} with the same reference register")
            say(f"    worst {port} {change:+.2f}: arrival {e['arrival_ps'] - b['arrival_ps']:+.2f}, reference "
                f"{b['reference']} -> {e['reference']} clock {e['reference_ps'] - b['reference_ps']:+.2f}, credit "
                f"{b['credit_ps']:.2f} -> {e['credit_ps']:.2f}")
            moves = sorted((eco[p]["arrival_ps"] - base[p]["arrival_ps"], p) for p in common)
            say(f"    data arrival of the outputs from {moves[0][0]:+.2f} ({moves[0][1]}) to {moves[-1][0]:+.2f} "
                f"({moves[-1][1]})")
            print(f"FIGURE port_reference_changed_{mode}_{corner.lower()} {len(common) - same}", flush=True)
            print(f"FIGURE port_arrival_earliest_change_{mode}_{corner.lower()}_ps {moves[0][0]:.2f}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
