# Starting and placed utilization

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CheckError, area_um2, is_eco_hold, is_flop, is_physical, microns, need_file, read_layout, \
    read_settings, run, say, setting, spare_clock, spare_faults

STARTING_TARGET_PCT = 52.0

# The outline is snapped up to whole sites and pairs of rows, which moves the ratio by far less than this.
STARTING_TOLERANCE_PCT = 1.0


# Sum the standard cells of a flat netlist by their LEF masters
def netlist_cell_area(block, database, path):
    need_file(path, "synthesized netlist")
    area = 0.0
    cells = 0
    masters = {}
    for line in open(path):
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = match.group(1)
        if name not in masters:
            masters[name] = database.findMaster(name)
        master = masters[name]
        if master is None:
            raise CheckError(f"netlist cell {name} has no LEF master")
        if master.isBlock() or is_physical(master):
            continue
        area += area_um2(block, master)
        cells += 1
    if cells == 0:
        raise CheckError(f"no standard cells found in {path}")
    return cells, area


def measure(database, block, netlist, settings):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    macro_area = 0.0
    placed_area = 0.0
    tap_area = 0.0
    spares = [0, 0.0]
    holds = [0, 0.0]
    broken = []
    flop_clocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area_um2(block, master)
        elif master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            tap_area += area_um2(block, master)
        elif not is_physical(master):
            placed_area += area_um2(block, master)
            faults = spare_faults(inst)
            if faults is not None:
                spares[0] += 1
                spares[1] += area_um2(block, master)
                if faults:
                    broken.append(f"spare cell {inst.getName()} is no proper spare: {'; '.join(faults)}")
                elif is_flop(master):
                    source, _ = spare_clock(inst.findITerm("CLK"))
                    flop_clocks[source] = flop_clocks.get(source, 0) + 1
            elif is_eco_hold(inst):
                holds[0] += 1
                holds[1] += area_um2(block, master)
    cells, synth_area = netlist_cell_area(block, database, netlist)
    starting = 100.0 * (synth_area + macro_area) / core_area
    placed = 100.0 * (placed_area + tap_area + macro_area) / core_area
    say(f"utilization: core {core_area:.1f} um2, macros {macro_area:.1f} um2")
    say(f"utilization: synthesized netlist {cells} cells, {synth_area:.1f} um2")
    say(f"utilization: placed cells {placed_area:.1f} um2, taps {tap_area:.1f} um2")
    say(f"utilization: of the placed cells, {spares[0]} spare cells {spares[1]:.1f} um2 and {holds[0]} ECO hold "
        f"cells {holds[1]:.1f} um2")
    for source, count in sorted(flop_clocks.items()):
        say(f"utilization: {count} spare flops clocked from the {source}")
    misses = broken[:10]
    if len(broken) > 10:
        misses.append(f"{len(broken) - 10} more spare cells that are no proper spares")

    flow_target = 100.0 * float(setting(settings, "core_utilization"))
    if abs(flow_target - STARTING_TARGET_PCT) > 1e-6:
        misses.append(f"the flow sizes the core for {flow_target:.1f}%, not {STARTING_TARGET_PCT:.0f}%")
    if abs(starting - STARTING_TARGET_PCT) > STARTING_TOLERANCE_PCT:
        misses.append(f"starting utilization {starting:.2f}% is off {STARTING_TARGET_PCT:.0f}% "
                      f"by more than {STARTING_TOLERANCE_PCT}")
    ceiling = float(setting(settings, "repair_max_utilization"))
    if placed > ceiling:
        misses.append(f"placed utilization {placed:.2f}% is over the flow's ceiling of {ceiling:.0f}%")
    if placed + 1e-6 < starting - STARTING_TOLERANCE_PCT:
        misses.append(f"placed utilization {placed:.2f}% is below the starting one: cells are missing")
    say(f"FIGURE starting_utilization_pct {starting:.2f}")
    say(f"FIGURE placed_utilization_pct {placed:.2f}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    database, block = read_layout(args.lef, args.def_path)
    misses = measure(database, block, args.netlist, read_settings(args.settings))
    for miss in misses:
        say(f"MISS: {miss}")
    say(f"FIGURE utilization_misses {len(misses)}")
    return 1 if misses else 0


if __name__ == "__main__":
    run(main)
