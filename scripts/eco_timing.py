#!/usr/bin/env python3
# Timing of an ECO against the release it was made from

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_table
from hold_table import CheckError
from path_classes import path_class

NAME = "eco-timing"
ENDPOINT_LOSS_PS = 0.5
SETUP_LOSS_PS = 2.0
SHOWN = 10


def say(message):
    hold_table.say(NAME, message)


def miss(message):
    print(f"MISS: {message}", flush=True)


def by_key(rows):
    table = {}
    for row in rows:
        key = (row["mode"], row["corner"], row["role"], row["endpoint"])
        if key in table:
            raise CheckError(f"endpoint {row['endpoint']} ({row['role']}) is listed twice in {row['mode']} "
                             f"{row['corner']}")
        table[key] = row
    return table


def spare(endpoint):
    return endpoint.split("/")[0].startswith("spare_")


# Per-endpoint hold slack, scan connections apart
def compare_endpoints(base, eco):
    misses = 0
    for key in sorted(set(base) - set(eco)):
        miss(f"{key[0]} {key[1]} endpoint {key[3]} ({key[2]}) is timed in the release but not in the ECO")
        misses += 1
    added = sorted(set(eco) - set(base))
    spares = [key for key in added if spare(key[3])]
    for key in [key for key in added if not spare(key[3])]:
        miss(f"{key[0]} {key[1]} endpoint {key[3]} ({key[2]}) is new in the ECO")
        misses += 1
    if spares:
        say(f"{len(spares)} endpoints of spare cells are new in the ECO and not compared")

    say(f"per endpoint, ECO minus release (ps); endpoints other than scan connections may lose up to "
        f"{ENDPOINT_LOSS_PS} ps")
    say(f"  {'mode':<11}{'corner':<7}{'compared':>9}{'scan':>7}{'worse':>7}{'beyond':>7}{'worst change':>13}"
        f"  endpoint")
    for mode in hold_table.MODES:
        for corner in hold_table.CORNERS:
            keys = [key for key in base if key[0] == mode and key[1] == corner and key in eco]
            scan = [key for key in keys if base[key]["scan"] or eco[key]["scan"]]
            judged = [key for key in keys if not (base[key]["scan"] or eco[key]["scan"])]
            if not judged:
                raise CheckError(f"{mode} {corner}: no endpoint to compare")
            changes = sorted((eco[key]["slack_ps"] - base[key]["slack_ps"], key) for key in judged)
            worse = [item for item in changes if item[0] < 0]
            beyond = [item for item in changes if item[0] < -ENDPOINT_LOSS_PS]
            change, key = changes[0]
            say(f"  {mode:<11}{corner:<7}{len(judged):>9}{len(scan):>7}{len(worse):>7}{len(beyond):>7}"
                f"{change:>+13.2f}  {key[3]}")
            print(f"FIGURE eco_hold_change_{mode}_{corner.lower()}_ps {change:.2f}", flush=True)
            scan_changes = sorted(eco[key]["slack_ps"] - base[key]["slack_ps"] for key in scan)
            if scan_changes:
                say(f"  {'':<18}scan connections from {scan_changes[0]:+.2f} to {scan_changes[-1]:+.2f} ps")
            for change, key in beyond[:SHOWN]:
                miss(f"{mode} {corner} {key[3]} ({key[2]}) ends {-change:.2f} ps below its release slack "
                     f"({base[key]['slack_ps']:+.2f} to {eco[key]['slack_ps']:+.2f} ps)")
            if len(beyond) > SHOWN:
                miss(f"{mode} {corner} {len(beyond) - SHOWN} more endpoints below their release slack")
            misses += len(beyond)
    return misses


def class_worst(rows):
    worst = {}
    for row in rows.values():
        label = path_class(row["startpoint"], row["endpoint"], set())
        key = (row["mode"], row["corner"], label)
        if key not in worst or row["slack_ps"] < worst[key]["slack_ps"]:
            worst[key] = row
    return worst


# Worst hold by path class, compared at the 0.1 ps of the figures
def compare_classes(base, eco):
    misses = 0
    before = class_worst(base)
    after = class_worst(eco)
    for mode in hold_table.MODES:
        for corner in hold_table.CORNERS:
            say(f"{mode} hold at {corner}, worst by class (ps)")
            say(f"  {'class':<38}{'release':>9}{'ECO':>9}  ECO endpoint")
            labels = sorted({key[2] for key in list(before) + list(after) if key[:2] == (mode, corner)},
                            key=lambda label: before.get((mode, corner, label), {"slack_ps": 0.0})["slack_ps"])
            for label in labels:
                old = before.get((mode, corner, label))
                new = after.get((mode, corner, label))
                old_text = f"{old['slack_ps']:+9.1f}" if old else f"{'-':>9}"
                new_text = f"{new['slack_ps']:+9.1f}" if new else f"{'-':>9}"
                say(f"  {label:<38}{old_text}{new_text}  {new['endpoint'] if new else '-'}")
                if old and not new:
                    miss(f"{mode} {corner} class {label} has no endpoint in the ECO")
                    misses += 1
                elif old and round(new["slack_ps"], 1) < round(old["slack_ps"], 1):
                    miss(f"{mode} {corner} worst of class {label} is {new['slack_ps']:+.1f} ps at {new['endpoint']}, "
                         f"below the release's {old['slack_ps']:+.1f} ps")
                    misses += 1
    return misses


def worst_paths(eco):
    for mode in hold_table.MODES:
        for corner in hold_table.CORNERS:
            rows = sorted((row for row in eco.values() if row["mode"] == mode and row["corner"] == corner),
                          key=lambda row: row["slack_ps"])
            say(f"{mode} {corner}: three worst hold paths of the ECO")
            for row in rows[:3]:
                label = path_class(row["startpoint"], row["endpoint"], set())
                say(f"  {row['slack_ps']:+7.1f} ps  {row['startpoint']} -> {row['endpoint']}  [{label}]")


def compare_setup(base_report, eco_report):
    misses = 0
    _, base = base_report
    _, eco = eco_report
    say(f"worst setup at SS (ps), ECO may lose up to {SETUP_LOSS_PS:.0f} ps")
    for mode in hold_table.MODES:
        name = f"setup_slack_{mode}_SS_ns"
        for report, data in (base_report, eco_report):
            if not isinstance(data["figures"].get(name), (int, float)):
                raise CheckError(f"{report} gives no {name}")
        before = 1000.0 * base["figures"][name]
        after = 1000.0 * eco["figures"][name]
        say(f"  {mode:<11} release {before:+8.1f}  ECO {after:+8.1f}  change {after - before:+6.1f}")
        print(f"FIGURE eco_setup_change_{mode}_ps {after - before:.1f}", flush=True)
        if after < before - SETUP_LOSS_PS:
            miss(f"{mode} worst setup at SS is {after:+.1f} ps, {before - after:.1f} ps worse than the release's "
                 f"{before:+.1f} ps")
            misses += 1
    return misses


def read_report(path):
    report, data = hold_table.signoff_inputs(Path(path).parent)
    return report, data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-signoff", required=True)
    parser.add_argument("--base-work", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--eco-table", help="a hold table to judge instead of the ECO's own")
    parser.add_argument("--eco-report", help="a sign-off report to judge instead of the ECO run's")
    args = parser.parse_args()

    say("release")
    base_table = hold_table.ensure(NAME, args.base_def, args.base_signoff, args.base_work)
    say("ECO")
    if args.eco_table:
        eco_table = Path(args.eco_table)
        say(f"reads {eco_table} in place of the ECO's own hold table")
    else:
        eco_table = hold_table.ensure(NAME, args.def_path, args.signoff, args.work)
    if Path(base_table).resolve() == Path(eco_table).resolve():
        raise CheckError(f"the release and the ECO share the hold table {base_table}")
    base = by_key(hold_table.read(base_table))
    eco = by_key(hold_table.read(eco_table))
    say(f"{len(base)} endpoints in the release, {len(eco)} in the ECO, over every mode at FF and SS")

    base_report = hold_table.signoff_inputs(args.base_signoff)
    eco_report = read_report(args.eco_report) if args.eco_report else hold_table.signoff_inputs(args.signoff)
    say(f"reads {base_report[0]} and {eco_report[0]}")

    misses = compare_endpoints(base, eco)
    misses += compare_classes(base, eco)
    worst_paths(eco)
    misses += compare_setup(base_report, eco_report)
    print(f"FIGURE eco_timing_misses {misses}", flush=True)
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL, {error}")
        sys.exit(2)
