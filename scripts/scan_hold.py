#!/usr/bin/env python3
# Hold margin of the scan connections

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_table
from hold_table import CheckError

NAME = "scan-hold"
MARGIN_PS = 20.0
SHOWN = 10


def say(message):
    hold_table.say(NAME, message)


# The sign-off run's worst hold of a mode and corner, with its endpoint
def signoff_worst(data, mode, corner):
    figure = data["figures"].get(f"hold_slack_{mode}_{corner}_ns")
    if figure is None:
        raise CheckError(f"the sign-off report gives no hold_slack_{mode}_{corner}_ns")
    endpoint = None
    items = data.get("checks", {}).get("slack", {}).get("items", [])
    for item in items:
        if item.get("name") == f"hold/{mode}/{corner}":
            match = re.search(r" to (\S+)$", item.get("text", ""))
            endpoint = match.group(1) if match else None
    return 1000.0 * figure, endpoint


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    table = hold_table.ensure(NAME, args.def_path, args.signoff, args.work)
    rows = hold_table.read(table)
    report, data = hold_table.signoff_inputs(args.signoff)
    say(f"reads {report}")

    misses = 0
    for mode in hold_table.MODES:
        for corner in hold_table.CORNERS:
            here = [row for row in rows if row["mode"] == mode and row["corner"] == corner]
            scan = sorted((row for row in here if row["scan"]), key=lambda row: row["slack_ps"])
            heads = [row for row in here if row["endpoint"].endswith("/SI") and not row["scan"]]
            judged = corner == "FF"
            if not scan:
                raise CheckError(f"{mode} {corner}: no scan connection timed")
            worst = scan[0]
            under = [row for row in scan if row["slack_ps"] < MARGIN_PS]
            note = "" if judged else ", for information"
            say(f"{mode} {corner}: {len(scan)} scan connections timed ({len(heads)} other SI pins, fed from ports), "
                f"worst {worst['slack_ps']:+.1f} ps at {worst['endpoint']}, {len(under)} under +{MARGIN_PS:.0f} ps{note}")
            say(f"{mode} {corner}: worst path {worst['path']}")
            print(f"FIGURE scan_hold_{mode}_{corner.lower()}_ps {worst['slack_ps']:.1f}", flush=True)

            # Agreement with the sign-off run at the endpoint of its worst hold
            reference, endpoint = signoff_worst(data, mode, corner)
            mine = min(row["slack_ps"] for row in here)
            same = [row["slack_ps"] for row in here if row["endpoint"] == endpoint]
            at_endpoint = f", {same[0]:+.2f} ps here at its endpoint {endpoint}" if same else ""
            say(f"{mode} {corner}: sign-off worst hold {reference:+.2f} ps{at_endpoint}, worst of every endpoint "
                f"here {mine:+.2f} ps (difference {mine - reference:+.2f} ps)")
            if judged:
                for row in under[:SHOWN]:
                    print(f"MISS: {mode} {corner} scan connection {row['endpoint']} has {row['slack_ps']:+.1f} ps of "
                          f"hold slack, under +{MARGIN_PS:.0f} ps ({row['path']})", flush=True)
                if len(under) > SHOWN:
                    print(f"MISS: {mode} {corner} {len(under) - SHOWN} more scan connections under "
                          f"+{MARGIN_PS:.0f} ps", flush=True)
                misses += len(under)
    print(f"FIGURE scan_hold_misses {misses}", flush=True)
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL, {error}")
        sys.exit(2)
