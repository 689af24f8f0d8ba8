# Floorplan and scan check of the placed design

import argparse
import csv
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CheckError, clock_pins, clock_root, driver_of, input_net, is_flop, is_latch, \
    layer_number, matches_any, microns, need_file, read_layout, read_limits, read_settings, run, say, setting, \
    spare_clock, spare_faults, unescape
import utilization

ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.01
SHORTEST_ROW_UM = 15.0
SCAN_CHAINS = 16

# Snapping to the site and row grid leaves macros a few nanometres off an edge.
EDGE_TOLERANCE_UM = 0.06

PIN_SIDES = {
    "west": ["fe_*"],
    "east": ["coef_*"],
    "north": ["s_axi_*", "cfg_irq", "cfg_clk"],
    "south": ["clk_pll_a", "clk_pll_b", "clk_smp_a", "clk_smp_b", "clk_scan", "rst_n", "rst_smp_n", "test_mode",
              "scan_en", "scan_in*", "scan_out*"],
}

# Flops that stay off the chains: clock muxes, the clk_cfg divider and the reset synchronizers
UNCHAINED = ["u_clocks.u_*_mux.*", "u_clocks.u_divider.*", "u_clocks.u_*_reset.*"]

# First stages of the bit, mux and reset synchronizers
FIRST_STAGE = re.compile(r"(_sync\.stage\[0\]|\.sync_[ab]\[0\]|_reset\.stage\[0\])")


class Report:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        say(f"MISS: {text}")


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(block, settings, report):
    core = box_um(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = height / width
    say(f"outline: core {width:.3f} x {height:.3f} um, height over width {aspect:.4f}")
    if abs(float(setting(settings, "core_aspect")) - ASPECT_TARGET) > 1e-9:
        report.miss(f"the flow's core_aspect is {setting(settings, 'core_aspect')}, not {ASPECT_TARGET}")
    if abs(aspect / ASPECT_TARGET - 1.0) > ASPECT_TOLERANCE:
        report.miss(f"core height over width is {aspect:.4f}, not {ASPECT_TARGET}")
    say(f"FIGURE core_aspect {aspect:.4f}")


# Capture columns, twiddle, responses and coefficient memory, found by master and name
def sort_macros(block):
    groups = {"capture": [], "twiddle": [], "coefficient": [], "response": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = unescape(inst.getName())
        if master.getName().startswith("fakeregfile"):
            groups["capture"].append(inst)
        elif "twiddle" in name:
            groups["twiddle"].append(inst)
        elif "coef" in name:
            groups["coefficient"].append(inst)
        elif master.getName().startswith("fakeram_256"):
            groups["response"].append(inst)
        else:
            raise CheckError(f"macro {name} ({master.getName()}) has no place in the floorplan")
    return groups


# The side of a macro that its signal pins face, after its orientation
def pin_side(block, inst):
    box = box_um(block, inst.getBBox())
    xs = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        found, x, _ = iterm.getAvgXY()
        if found:
            xs.append(microns(block, x))
    if not xs:
        raise CheckError(f"macro {unescape(inst.getName())} has no signal pin shapes")
    middle = sum(xs) / len(xs)
    return "west" if middle < (box[0] + box[2]) / 2 else "east"


def cell_centroid(block, prefix):
    xs = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and unescape(inst.getName()).startswith(prefix):
            box = box_um(block, inst.getBBox())
            xs.append((box[0] + box[2]) / 2)
    return sum(xs) / len(xs) if xs else None


def check_macros(block, report):
    core = box_um(block, block.getCoreArea())
    groups = sort_macros(block)
    expected = {"capture": 8, "twiddle": 1, "coefficient": 1, "response": 2}
    for group, count in expected.items():
        if len(groups[group]) != count:
            report.miss(f"{len(groups[group])} {group} macros, expected {count}")
            return
    for group, insts in groups.items():
        for inst in insts:
            box = box_um(block, inst.getBBox())
            say(f"macro: {group:11s} {unescape(inst.getName())} at {box[0]:.3f} {box[1]:.3f} "
                f"{inst.getOrient()}, pins face {pin_side(block, inst)}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                report.miss(f"{unescape(inst.getName())} is {inst.getPlacementStatus()}, not fixed")

    # Capture buffers: two columns of four, the outer one flush west and mirrored
    captures = groups["capture"]
    lefts = sorted({round(box_um(block, inst.getBBox())[0], 3) for inst in captures})
    if len(lefts) != 2:
        report.miss(f"capture macros stand in {len(lefts)} columns, not 2")
        return
    outer = [inst for inst in captures if round(box_um(block, inst.getBBox())[0], 3) == lefts[0]]
    inner = [inst for inst in captures if round(box_um(block, inst.getBBox())[0], 3) == lefts[1]]
    if len(outer) != 4 or len(inner) != 4:
        report.miss(f"capture columns hold {len(outer)} and {len(inner)} macros, not 4 and 4")
    if abs(lefts[0] - core[0]) > EDGE_TOLERANCE_UM:
        report.miss(f"outer capture column stands {lefts[0] - core[0]:.3f} um off the west core edge")
    for inst in outer:
        if inst.getOrient() != "MY" or pin_side(block, inst) != "east":
            report.miss(f"outer capture macro {unescape(inst.getName())} is {inst.getOrient()}, not MY with pins east")
    for inst in inner:
        if inst.getOrient() != "R0" or pin_side(block, inst) != "west":
            report.miss(f"inner capture macro {unescape(inst.getName())} is {inst.getOrient()}, not R0 with pins west")
    outer_right = max(box_um(block, inst.getBBox())[2] for inst in outer)
    channel = lefts[1] - outer_right
    say(f"macro: capture channel {channel:.3f} um")
    say(f"FIGURE capture_channel_um {channel:.3f}")

    # Buffer p faces buffer p+4 across the channel
    by_panel = {}
    for inst in captures:
        match = re.search(r"u_capture\[(\d+)\]", unescape(inst.getName()))
        if match:
            by_panel[int(match.group(1))] = inst
    if sorted(by_panel) != list(range(8)):
        report.miss("capture macros are not named by panel 0 to 7")
    else:
        for panel in range(4):
            first = box_um(block, by_panel[panel].getBBox())
            second = box_um(block, by_panel[panel + 4].getBBox())
            if abs(first[1] - second[1]) > EDGE_TOLERANCE_UM or abs(first[0] - second[0]) < 1.0:
                report.miss(f"capture buffer {panel} does not face buffer {panel + 4} across the channel")

    # Twiddle macro under the capture columns
    twiddle = box_um(block, groups["twiddle"][0].getBBox())
    capture_bottom = min(box_um(block, inst.getBBox())[1] for inst in captures)
    capture_right = max(box_um(block, inst.getBBox())[2] for inst in captures)
    if twiddle[3] > capture_bottom + EDGE_TOLERANCE_UM or twiddle[0] > capture_right:
        report.miss("twiddle macro is not south-west, under the capture columns")

    # Response macros stacked east of the lanes, pins east toward the solver
    responses = groups["response"]
    response_boxes = [box_um(block, inst.getBBox()) for inst in responses]
    if abs(response_boxes[0][0] - response_boxes[1][0]) > EDGE_TOLERANCE_UM:
        report.miss("response macros do not share one column")
    if min(box[0] for box in response_boxes) < capture_right:
        report.miss("response macros are not east of the capture columns")
    for inst in responses:
        if inst.getOrient() != "MY" or pin_side(block, inst) != "east":
            report.miss(f"response macro {unescape(inst.getName())} is {inst.getOrient()}, not MY with pins east")

    # Coefficient macro faces the solver
    coefficient = groups["coefficient"][0]
    box = box_um(block, coefficient.getBBox())
    side = pin_side(block, coefficient)
    solver_x = cell_centroid(block, "u_solver.")
    if solver_x is not None:
        say(f"macro: solver cells centred at x {solver_x:.1f} um")
    if solver_x is None:
        report.miss("no solver cells found to judge the coefficient macro's facing")
    elif (side == "west") != (solver_x < box[0]):
        report.miss(f"coefficient macro pins face {side}, away from the solver (centre x {solver_x:.1f})")


# Halos free of cells, and no free row run under the shortest allowed beside a macro
def check_keepouts(block, settings, report):
    halo = float(setting(settings, "macro_halo"))
    if halo <= 0:
        report.miss(f"the flow's macro_halo is {halo}")
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = box_um(block, inst.getBBox())
            macros.append((inst, box, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))

    # Rows must stop short of every halo, so that legalization keeps cells out
    covered = 0
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        for macro, _, keepout in macros:
            if overlap(box, keepout):
                covered += 1
                if covered <= 10:
                    report.miss(f"row {row.getName()} runs into the halo of {unescape(macro.getName())}")
    if covered > 10:
        report.miss(f"{covered - 10} more rows run into halos")

    # A global placement is not on the rows yet, so its cells are judged only once legalized.
    legal = is_legalized(block)
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.getPlacementStatus() == "NONE" or not legal:
            continue
        box = box_um(block, inst.getBBox())
        for macro, _, keepout in macros:
            if overlap(box, keepout):
                intruders += 1
                if intruders <= 10:
                    report.miss(f"{unescape(inst.getName())} lies inside the halo of {unescape(macro.getName())}")
    if legal:
        say(f"keep-out: halo {halo} um, {covered} rows and {intruders} cells inside halos")
    else:
        say(f"keep-out: halo {halo} um, {covered} rows inside halos; cells not legalized, so judged by their rows")
    if intruders > 10:
        report.miss(f"{intruders - 10} more cells inside halos")

    # Free runs of each row between macro keep-outs
    shortest = None
    short_runs = 0
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        blocked = sorted((keepout[0], keepout[2]) for _, _, keepout in macros
                         if keepout[1] < box[3] and box[1] < keepout[3])
        start = box[0]
        runs = []
        for left, right in blocked:
            if left > start:
                runs.append((start, min(left, box[2])))
            start = max(start, right)
        if start < box[2]:
            runs.append((start, box[2]))
        for left, right in runs:
            length = right - left
            if length <= 1e-6:
                continue
            if shortest is None or length < shortest:
                shortest = length
            if length < SHORTEST_ROW_UM - 1e-6:
                short_runs += 1
                if short_runs <= 10:
                    report.miss(f"row {row.getName()} has a run of {length:.3f} um at x {left:.3f}, y {box[1]:.3f}")
    say(f"keep-out: shortest row run {shortest:.3f} um over {len(block.getRows())} rows")
    if short_runs > 10:
        report.miss(f"{short_runs - 10} more short row runs")
    say(f"FIGURE shortest_row_um {shortest:.3f}")


def is_legalized(block):
    rows = {}
    for row in block.getRows():
        rows.setdefault(row.getBBox().yMin(), []).append(row)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() == "NONE":
            continue
        x, y = inst.getLocation()
        candidates = rows.get(y)
        if not candidates:
            return False
        if not any((x - row.getOrigin()[0]) % row.getSite().getWidth() == 0 for row in candidates):
            return False
    return True


def pin_edge(block, term):
    die = box_um(block, block.getDieArea())
    placed = [pin for pin in term.getBPins() if pin.getPlacementStatus() != "NONE"]
    if not placed:
        return None, []
    box = box_um(block, term.getBBox())
    layers = sorted({shape.getTechLayer().getName() for pin in placed for shape in pin.getBoxes()})
    if abs(box[0] - die[0]) < 1e-3:
        return "west", layers
    if abs(box[2] - die[2]) < 1e-3:
        return "east", layers
    if abs(box[3] - die[3]) < 1e-3:
        return "north", layers
    if abs(box[1] - die[1]) < 1e-3:
        return "south", layers
    return "inside", layers


def check_pins(block, top_layer, report):
    counts = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        wanted = [side for side, patterns in PIN_SIDES.items() if matches_any(name, patterns)]
        side, layers = pin_edge(block, term)
        if not wanted:
            report.miss(f"port {name} has no side in the plan")
            continue
        if side is None:
            report.miss(f"port {name} is not placed")
            continue
        if side != wanted[0]:
            report.miss(f"port {name} is on the {side} edge, not {wanted[0]}")
        for layer in layers:
            if layer_number(layer) > top_layer:
                report.miss(f"port {name} has a pin on {layer}, above M{top_layer}")
        counts[side] = counts.get(side, 0) + 1
    say("pins: " + ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))


def check_layers(block, settings, top_layer, report):
    for name in ("signal_layers", "clock_layers"):
        span = setting(settings, name).split("-")
        highest = max(layer_number(layer) for layer in span)
        say(f"layers: {name} {setting(settings, name)}")
        if highest > top_layer:
            report.miss(f"the flow's {name} reach M{highest}, above M{top_layer}")
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        if layer_number(setting(settings, name)) > top_layer:
            report.miss(f"the flow's {name} is above M{top_layer}")

    # Wires already in the layout
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer in odb_wire_layers(wire):
            if layer_number(layer) > top_layer:
                high.add(unescape(net.getName()))
    if high:
        report.miss(f"{len(high)} signal nets are routed above M{top_layer}, such as {sorted(high)[0]}")


def odb_wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 0:
                layers.add(layer.getName())
    return layers


# Follow a net back through buffers and inverters to the output pin of another cell or to a port. Timing
# repair in placement may put a scan input behind an inverter pair.
def source_of(net):
    for _ in range(50):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            terms = list(net.getBTerms())
            return ("port", terms[0].getName()) if terms else None
        cell = driver.getInst()
        if re.match(r"^(BUF|HB|INV|CKINV)", cell.getMaster().getName()):
            net = input_net(cell, "A")
            continue
        return ("pin", unescape(cell.getName()), driver.getMTerm().getName())
    return None


def reaches_port(net, port):
    frontier = [net]
    seen = set()
    for _ in range(50):
        following = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            if any(term.getName() == port for term in current.getBTerms()):
                return True
            for iterm in current.getITerms():
                cell = iterm.getInst()
                if iterm.isInputSignal() and re.match(r"^(BUF|HB|INV|CKINV)", cell.getMaster().getName()):
                    following.append(input_net(cell, "Y"))
        if not following:
            return False
        frontier = following
    return False


def read_chains(path):
    need_file(path, "scan chain list")
    chains = {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "instance" not in rows[0] or "chain" not in rows[0]:
        raise CheckError(f"{path} has no chain and instance columns")
    for row in rows:
        try:
            chain = int(row["chain"])
            position = int(row["position"])
        except (TypeError, ValueError):
            raise CheckError(f"{path}: unreadable row {row}")
        chains.setdefault(chain, []).append((position, unescape(row["instance"])))
    return {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}


def check_scan(block, settings, chain_path, report):
    if int(setting(settings, "scan_chains")) != SCAN_CHAINS:
        report.miss(f"the flow's scan_chains is {setting(settings, 'scan_chains')}, not {SCAN_CHAINS}")
    chains = read_chains(chain_path)
    say(f"scan: {chain_path}, {len(chains)} chains, {sum(len(members) for members in chains.values())} cells")
    if sorted(chains) != list(range(SCAN_CHAINS)):
        report.miss(f"chains are numbered {sorted(chains)}, not 0 to {SCAN_CHAINS - 1}")

    insts = {unescape(inst.getName()): inst for inst in block.getInsts()}
    on_chain = {}
    for chain, members in sorted(chains.items()):
        roots = set()
        previous = None
        for index, name in enumerate(members):
            inst = insts.get(name)
            if inst is None:
                report.miss(f"chain {chain}: {name} is not in the layout")
                previous = None
                continue
            master = inst.getMaster()
            if not (is_flop(master) or is_latch(master)) or inst.findITerm("SI" if is_flop(master) else "D") is None:
                report.miss(f"chain {chain}: {name} ({master.getName()}) is no scan flop or lockup latch")
                previous = None
                continue
            if name in on_chain:
                report.miss(f"{name} is on chains {on_chain[name]} and {chain}")
            on_chain[name] = chain
            for iterm in clock_pins(inst):
                roots.add(clock_root(iterm)[0])

            # Scan input from the previous cell's output, or from the chain's scan_in port
            scan_pin = "SI" if is_flop(master) else "D"
            source = source_of(input_net(inst, scan_pin))
            if index == 0:
                wanted = ("port", f"scan_in[{chain}]")
                if source != wanted:
                    report.miss(f"chain {chain}: {name}/{scan_pin} comes from {source}, not scan_in[{chain}]")
            elif previous is not None and (source is None or source[0] != "pin" or source[1] != previous):
                report.miss(f"chain {chain}: {name}/{scan_pin} comes from {source}, not {previous}")
            previous = name

        # Scan output and the chain's end
        if previous is not None:
            last = insts[previous]
            output = last.findITerm("QN") or last.findITerm("Q")
            if output is None or not reaches_port(output.getNet(), f"scan_out[{chain}]"):
                report.miss(f"chain {chain}: {previous} does not drive scan_out[{chain}]")
        if members and FIRST_STAGE.search(members[-1]):
            report.miss(f"chain {chain} ends on a synchronizer's first stage, {members[-1]}")

        # A lockup latch ends a chain segment as much as a scan output does
        for name, following in zip(members, members[1:]):
            if FIRST_STAGE.search(name) and following in insts and is_latch(insts[following].getMaster()):
                report.miss(f"chain {chain}: synchronizer first stage {name} feeds lockup latch {following}")
        if len(roots) != 1:
            report.miss(f"chain {chain} spans clock roots {sorted(roots)}")
        say(f"scan: chain {chain:2d}, {len(members):4d} cells, root {', '.join(sorted(roots))}, "
            f"ends on {members[-1] if members else '-'}")

    # Every flop is on a chain except the unchained ones and the spares
    missing = []
    spares = 0
    broken = []
    for name, inst in insts.items():
        if not is_flop(inst.getMaster()) or name in on_chain:
            continue
        faults = spare_faults(inst)
        if faults == []:
            spares += 1
            source, _ = spare_clock(inst.findITerm("CLK"))
            say(f"scan: spare flop {name} clocked from the {source}")
        elif faults:
            broken.append(f"spare flop {name} is no proper spare: {'; '.join(faults)}")
        elif matches_any(name, UNCHAINED):
            say(f"scan: off the chains by rule: {name}")
        else:
            missing.append(name)
    say(f"scan: {spares} spare flops off the chains, each clocked from a root gate or an ungated root, its other "
        f"inputs tied and its output open")
    for text in broken[:10]:
        report.miss(text)
    if len(broken) > 10:
        report.miss(f"{len(broken) - 10} more spare flops that are no proper spares, so on no chain")
    for name in missing[:10]:
        report.miss(f"flop {name} is on no chain")
    if len(missing) > 10:
        report.miss(f"{len(missing) - 10} more flops on no chain")
    lengths = [len(members) for members in chains.values()]
    if lengths:
        say(f"FIGURE longest_chain {max(lengths)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = read_limits(args.limits)
    top_layer = layer_number(limits.get("routing", {}).get("top_layer", ""))
    database, block = read_layout(args.lef, args.def_path)
    report = Report()

    say("step: utilization")
    for miss in utilization.measure(database, block, args.netlist, settings):
        report.miss(miss)
    say("step: outline")
    check_outline(block, settings, report)
    say("step: macros")
    check_macros(block, report)
    say("step: keep-outs")
    check_keepouts(block, settings, report)
    say("step: pins")
    check_pins(block, top_layer, report)
    say("step: routing layers")
    check_layers(block, settings, top_layer, report)
    say("step: scan chains")
    check_scan(block, settings, args.chains, report)

    say(f"FIGURE floorplan_misses {len(report.misses)}")
    return 1 if report.misses else 0


if __name__ == "__main__":
    run(main)
