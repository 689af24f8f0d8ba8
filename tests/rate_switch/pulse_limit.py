#!/usr/bin/env python3
# Pulse limit at the clock roots

import os
import re
import sys
from decimal import Decimal
from pathlib import Path

import sweep

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import listed_figures  # noqa: E402

NAME = "pulse_limit"
WIDTH = re.compile(r"\d+\.\d{3}")
DECIMAL = re.compile(r"\d+\.\d+")
STEP = re.compile(r"-|\d+")
# Views with the layout's delays, by the corner that a listed shortfall names
LISTED_CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"no table at {path} (run make check-rate-sweep with the same RATE_SWEEP_BUILD first)")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != list(sweep.TABLE_COLUMNS):
        fail(f"{path} does not begin with the header {' '.join(sweep.TABLE_COLUMNS)}")
    if len(lines) == 1:
        fail(f"{path} has no rows")

    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(sweep.TABLE_COLUMNS):
            fail(f"{path} line {number} has {len(fields)} fields: {line}")
        row = dict(zip(sweep.TABLE_COLUMNS, fields))
        if (row["view"] not in sweep.VIEWS or row["scan"] not in sweep.SCAN_SETTINGS
                or row["phase"] not in sweep.PHASES or row["point"] not in sweep.PULSE_MIN_PS
                or row["level"] not in sweep.LEVELS or not WIDTH.fullmatch(row["width_ps"])):
            fail(f"{path} line {number} cannot be read: {line}")
        if not (DECIMAL.fullmatch(row["limit_ps"]) and DECIMAL.fullmatch(row["shortfall_ps"])
                and DECIMAL.fullmatch(row["end_ns"]) and STEP.fullmatch(row["step"])):
            fail(f"{path} line {number} cannot be read: {line}")
        width = Decimal(row["width_ps"])
        limit = sweep.PULSE_MIN_PS[row["point"]]
        if Decimal(row["limit_ps"]) != limit:
            fail(f"{path} line {number} gives the limit {row['limit_ps']} ps, not {limit} ps: {line}")
        if Decimal(row["shortfall_ps"]) != max(limit - width, 0):
            fail(f"{path} line {number} gives a shortfall that its width and limit do not: {line}")
        key = (row["view"], row["scan"], row["phase"], row["point"], row["level"])
        if key in rows:
            fail(f"{path} line {number} repeats {' '.join(key)}")
        rows[key] = width
    return rows


def main():
    try:
        runs = sweep.planned_runs()
    except sweep.Fault as error:
        fail(error)
    build = Path(os.environ.get("SWEEP_BUILD", ""))
    if not str(build) or str(build) == ".":
        fail("SWEEP_BUILD must be set (run it through make check-pulse-limit)")
    table = build / sweep.TABLE_NAME
    print(f"{NAME}: reading {table}", flush=True)
    rows = read_table(table)
    print(f"{NAME}: {len(rows)} rows, judging the functional phases of "
          f"{' '.join(f'{view}/{setting}' for view, setting in runs)}", flush=True)

    # Every run, phase, point and level that the sweep was asked for
    missing = [(view, setting, phase, point, level)
               for view, setting in runs
               for phase in sweep.PHASES
               for point in sweep.PULSE_MIN_PS
               for level in sweep.LEVELS
               if (view, setting, phase, point, level) not in rows]
    absent = [(view, setting) for view, setting in runs if not any(key[:2] == (view, setting) for key in rows)]
    if absent:
        print(f"{NAME}: no rows at all for {' '.join(f'{view}/{setting}' for view, setting in absent)}", flush=True)
    for key in [key for key in missing if key[:2] not in absent][:10]:
        print(f"{NAME}: no row for {' '.join(key)}", flush=True)
    if missing:
        fail(f"{len(missing)} rows missing from {table}")

    # Worst row per point and view among the functional phases
    worst = {}
    misses = 0
    for (view, setting, phase, point, level), width in rows.items():
        if (view, setting) not in runs or phase not in sweep.FUNCTIONAL_PHASES:
            continue
        margin = width - sweep.PULSE_MIN_PS[point]
        if margin < 0:
            misses += 1
        if (point, view) not in worst or margin < worst[(point, view)][0]:
            worst[(point, view)] = (margin, width, level, phase, setting)

    print(f"{NAME}: shortest functional pulse per point and view", flush=True)
    print(f"  {'point':<12} {'view':<8} {'limit':>10} {'shortest':>10} {'shortfall':>10}  level  phase     scan",
          flush=True)
    views = list(dict.fromkeys(view for view, _ in runs))
    for point, limit in sweep.PULSE_MIN_PS.items():
        for view in views:
            margin, width, level, phase, setting = worst[(point, view)]
            shortfall = str(-margin) if margin < 0 else "met"
            print(f"  {sweep.POINT_NAMES[point]:<12} {view:<8} {str(limit):>10} {str(width):>10} {shortfall:>10}  "
                  f"{level:<5}  {phase:<8}  {setting}", flush=True)

    for (point, view), (margin, width, level, phase, setting) in worst.items():
        if margin < 0:
            print(f"{NAME}: MISS: {sweep.POINT_NAMES[point]} at {view}, {level} pulse of {width} ps in {phase} with "
                  f"clk_scan {setting}, {-margin} ps under {sweep.PULSE_MIN_PS[point]} ps", flush=True)

    # A miss listed in signoff/pending stays open only at its listed shortfall or better, corner by corner; a miss
    # in a view without delays is listed nowhere
    pending = Path(os.environ.get("PENDING_FILE") or listed_figures.DEFAULT_PENDING)
    try:
        row = listed_figures.read_row(pending, "check-pulse-limit")
        listed = listed_figures.pulse_listed(row) if row is not None else None
    except listed_figures.ListedError as error:
        row, listed = "", None
        print(f"{NAME}: MISS: {listed_figures.WORSE_MARK} {error}", flush=True)
        misses += 1
    worse = 0
    if row is not None:
        for (point, view), (margin, width, level, phase, setting) in sorted(worst.items()):
            name = sweep.POINT_NAMES[point]
            corner = LISTED_CORNERS.get(view)
            if margin >= 0:
                continue
            if listed is None or corner is None:
                print(f"{NAME}: MISS: {listed_figures.WORSE_MARK} {name} at {view}, {-margin} ps short, which no "
                      f"listed figure covers", flush=True)
                worse += 1
            elif -margin > listed[name][corner]:
                print(f"{NAME}: MISS: {listed_figures.WORSE_MARK} {name} at {view}, {-margin} ps short, more than "
                      f"the {listed[name][corner]} ps listed for {corner} in {pending}", flush=True)
                worse += 1
            else:
                print(f"{NAME}: {name} at {view}, {-margin} ps short, within the {listed[name][corner]} ps listed "
                      f"for {corner}", flush=True)
    if misses:
        if row is not None and listed is not None and not worse:
            print(f"{NAME}: {listed_figures.OPEN_MARK}: every miss within the row check-pulse-limit", flush=True)
        fail(f"{misses} functional pulse rows under the limit")
    print(f"{NAME}: PASS, every functional pulse at or above its limit", flush=True)


if __name__ == "__main__":
    main()
