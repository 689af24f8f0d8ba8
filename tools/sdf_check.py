#!/usr/bin/env python3
# SDF annotation summary

import re
import sys

# The simulator writes one summary line per SDF file that it annotates
SUMMARY = re.compile(r"^\[sdf\] (\S+) \((\w+), scope (\S+)\): cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); "
                     r"IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); "
                     r"TIMINGCHECK (\d+) \((\d+) applied\);.*parse errors (\d+);.*?(\d+) infeasible")


def main():
    if len(sys.argv) != 2:
        sys.exit("sdf_check: give the simulation log")
    found = 0
    faults = []
    for line in open(sys.argv[1]):
        match = SUMMARY.match(line)
        if line.startswith("[sdf]") and not match:
            faults.append(f"unread summary line: {line.strip()[:160]}")
            continue
        if not match:
            continue
        found += 1
        (path, corner, scope, matched, cells, missing, mismatched, paths, paths_applied, wires, wires_applied,
         unresolved, checks, checks_applied, errors, infeasible) = match.groups()
        print(f"sdf_check: {path} ({corner}): {matched}/{cells} cells, {paths_applied}/{paths} cell delays, "
              f"{wires_applied}/{wires} wire delays, {checks_applied}/{checks} timing checks, "
              f"{infeasible} negative-limit checks marked infeasible", flush=True)
        if matched != cells or int(missing) or int(mismatched):
            faults.append(f"{path}: {matched} of {cells} cells matched")
        if paths_applied != paths or checks_applied != checks:
            faults.append(f"{path}: not every cell delay or timing check applied")
        if int(unresolved) or int(errors):
            faults.append(f"{path}: {unresolved} unresolved wires, {errors} parse errors")
    if not found:
        faults.append("no SDF summary in the log")
    for fault in faults:
        print(f"sdf_check: FAIL, {fault}", flush=True)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
