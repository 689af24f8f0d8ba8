#!/usr/bin/env python3
# Hold slack of every endpoint of one layout, from the parasitics of its sign-off run

import argparse
import csv
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
MODES = ["func_A", "func_B", "scan_shift"]
CORNERS = {"FF": "FAST_LIBS", "SS": "SLOW_LIBS"}
COLUMNS = ["mode", "corner", "role", "endpoint", "slack_ps", "startpoint", "scan", "path"]
SESSION_LIMIT_S = 1800


class CheckError(Exception):
    pass


def say(name, message):
    print(f"{name}: {message}", flush=True)


def need_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} not found: {path}")
    return Path(path)


def signoff_inputs(signoff):
    report = need_file(Path(signoff) / "report.json", "sign-off report")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"cannot read {report}: {error}")
    if "figures" not in data or "inputs" not in data:
        raise CheckError(f"{report} holds no figures or inputs")
    return report, data


# The sign-off run must have judged this layout's DEF, or its parasitics belong to another layout
def check_pairing(layout_def, signoff):
    report, data = signoff_inputs(signoff)
    judged = [path for path in data["inputs"] if str(path).endswith(".def")]
    mine = Path(layout_def).resolve()
    if not any((ROOT / path).resolve() == mine for path in judged):
        raise CheckError(f"the sign-off run {signoff} judged {', '.join(judged) or 'no DEF'}, not {layout_def}")

    # A DEF rewritten after the extraction is judged by the session's annotation check, which fails on any net that
    # the parasitics lack in whole or in part
    for corner in CORNERS:
        spef = need_file(Path(signoff) / "parasitics" / f"{corner}.spef", "sign-off parasitics")
        if Path(layout_def).stat().st_mtime > spef.stat().st_mtime:
            print(f"hold-table: note, {layout_def} was written after the sign-off run extracted {spef}", flush=True)
    return report, data


def table_inputs(layout_def, signoff):
    files = [Path(layout_def)] + [Path(signoff) / "parasitics" / f"{corner}.spef" for corner in CORNERS]
    files += [HERE / "hold_slacks.tcl"] + sorted((ROOT / "constraints").glob("*.sdc"))
    for path in files:
        need_file(path, "input")
    return files


def stamp(files):
    return [f"{path.resolve()}\t{path.stat().st_size}\t{path.stat().st_mtime_ns}" for path in files]


def run_session(name, env, log_path, command):
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(command) + [str(HERE / "hold_slacks.tcl")], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, env=env)
        done = False
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith(("hold:", "FAIL:")) or line.startswith("[ERROR") or line.startswith("Error"):
                    say(name, line.rstrip())
                if line.strip().endswith("session done"):
                    done = True
            code = process.wait(timeout=SESSION_LIMIT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"timing session ran past {SESSION_LIMIT_S} s, see {log_path}")
    if code != 0 or not done:
        raise CheckError(f"timing session ended with code {code}, see {log_path}")


# Build the table unless one from the same inputs is there
def ensure(name, layout_def, signoff, work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    table = work / "hold_slacks.tsv"
    inputs_path = work / "hold_slacks.inputs"
    files = table_inputs(layout_def, signoff)
    check_pairing(layout_def, signoff)
    for path in files[:3]:
        say(name, f"reads {path}")
    current = stamp(files)
    if table.is_file() and inputs_path.is_file() and inputs_path.read_text().splitlines() == current:
        say(name, f"reads {table}, timed earlier from the same layout and parasitics")
        return table

    command = os.environ.get("HOLD_SESSION", "")
    if not command:
        raise CheckError("HOLD_SESSION is not set (run the check through make)")
    inputs_path.unlink(missing_ok=True)
    parts = []
    for mode in MODES:
        for corner, libs in CORNERS.items():
            part = work / f"{mode}_{corner}.tsv"
            env = dict(os.environ, HOLD_MODE=mode, HOLD_CORNER=corner, HOLD_DEF=str(layout_def),
                       HOLD_SPEF=str(Path(signoff) / "parasitics" / f"{corner}.spef"),
                       HOLD_SDC=str(ROOT / "constraints" / f"{mode}.sdc"), HOLD_LIBS=os.environ.get(libs, ""),
                       HOLD_TABLE=str(part), HOLD_PATHS=str(work / f"{mode}_{corner}_paths.txt"))
            run_session(name, env, work / f"{mode}_{corner}.log", command)
            parts.append(part)
    with open(table, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for part in parts:
            lines = part.read_text().splitlines()
            if not lines or lines[0].split("\t") != COLUMNS:
                raise CheckError(f"{part} has no header line")
            handle.write("\n".join(lines[1:]) + "\n")
    inputs_path.write_text("\n".join(current) + "\n")
    say(name, f"wrote {table}")
    return table


def read(table):
    rows = []
    with open(need_file(table, "hold table")) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise CheckError(f"{table} does not have the columns {' '.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            try:
                row["slack_ps"] = float(row["slack_ps"])
                row["scan"] = int(row["scan"])
            except (TypeError, ValueError):
                raise CheckError(f"{table}:{number}: unreadable line")
            if row["mode"] not in MODES or row["corner"] not in CORNERS or None in row.values():
                raise CheckError(f"{table}:{number}: unreadable line")
            rows.append(row)
    for mode in MODES:
        for corner in CORNERS:
            if not any(row["mode"] == mode and row["corner"] == corner for row in rows):
                raise CheckError(f"{table} holds no endpoint of {mode} at {corner}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        ensure("hold-table", args.def_path, args.signoff, args.work)
    except CheckError as error:
        say("hold-table", f"FAIL, {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
