# Layout reading for the own checks

import fnmatch
import os
import re
import sys

import odb


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def unescape(name):
    return name.replace("\\", "")


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


# Read the technology, cell and macro LEFs, then the DEF
def read_layout(lefs, def_path):
    need_file(def_path, "layout DEF")
    database = odb.dbDatabase.create()
    for lef in lefs:
        need_file(lef, "LEF")
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), def_path)
    if chip is None or database.getChip() is None:
        raise CheckError(f"cannot read {def_path}")
    block = database.getChip().getBlock()
    say(f"layout: {def_path}, {len(block.getInsts())} instances, {len(block.getNets())} nets")
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_physical(master):
    # Taps, fill, decaps and end caps carry no logic
    kind = master.getType()
    return kind in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or master.isEndCap() or master.isFiller() \
        or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def is_flop(master):
    return master.getName().startswith(("DFF", "SDF"))


def is_latch(master):
    return master.getName().startswith(("DLL", "DHL"))


# Settings are plain Tcl assignments; a value in braces is a list
def read_settings(path):
    need_file(path, "flow settings")
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"the flow settings have no {name}")
    return settings[name]


def read_limits(path):
    import tomllib
    need_file(path, "limits")
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unknown routing layer {name}")
    return int(match.group(1))


def driver_of(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_net(inst, pin):
    iterm = inst.findITerm(pin)
    return None if iterm is None else iterm.getNet()


def clock_pins(inst):
    found = []
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if not iterm.isInputSignal() and mterm.getSigType() != "CLOCK":
            continue
        if mterm.getSigType() == "CLOCK" or mterm.getName() in ("clk", "rclk", "wclk"):
            found.append(iterm)
    return found


def clock_pin_names(inst):
    return {iterm.getMTerm().getName() for iterm in clock_pins(inst)}


# Follow a clock pin back through buffers, inverters and clock gates to the first cell that is none of
# these (a root's test mux) or to a port. Returns the root's name and the first clock gate passed.
def clock_root(iterm):
    net = iterm.getNet()
    gate = ""
    for _ in range(200):
        if net is None:
            return ("unconnected", gate)
        driver = driver_of(net)
        if driver is None:
            terms = list(net.getBTerms())
            return (terms[0].getName() if terms else "undriven " + unescape(net.getName()), gate)
        cell = driver.getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            if not gate:
                gate = unescape(cell.getName())
            net = input_net(cell, "CLK")
        elif re.match(r"^(BUF|HB|INV|CKINV)", master):
            net = input_net(cell, "A")
        else:
            return (unescape(cell.getName()), gate)
    raise CheckError(f"clock path of {unescape(iterm.getInst().getName())} does not end")


def is_tie(master):
    return master.getName().startswith(("TIEHI", "TIELO"))


# The group of a spare named spare_gNN_KIND_I, or None
def spare_group(name):
    match = re.match(r"^(spare_g\d+)_", name)
    return match.group(1) if match else None


# Follow a clock pin back through clock buffers and inverters to the cell that drives the clock. Returns that cell, or
# None and the reason.
def clock_driver(iterm):
    net = iterm.getNet()
    for _ in range(200):
        if net is None:
            return None, "is on no net"
        driver = driver_of(net)
        if driver is None:
            terms = list(net.getBTerms())
            where = f"the port {terms[0].getName()}" if terms else "nothing"
            return None, f"is on {unescape(net.getName())}, driven by {where}"
        cell = driver.getInst()
        if re.match(r"^(BUF|INV|CKINV)", cell.getMaster().getName()):
            net = input_net(cell, "A")
            continue
        return cell, None
    raise CheckError(f"clock path of {unescape(iterm.getInst().getName())} does not end")


def is_spare(inst):
    return fnmatch.fnmatchcase(unescape(inst.getName()), "spare_*")


# Whether a net clocks a register or clock gate other than a spare, directly or through clock buffers and inverters
def clocks_registers(net):
    frontier = [net]
    seen = set()
    for _ in range(50):
        following = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for iterm in current.getITerms():
                if not iterm.isInputSignal() or is_spare(iterm.getInst()):
                    continue
                master = iterm.getInst().getMaster()
                sequential = master.isSequential() or master.getName().startswith("ICG")
                if sequential and iterm.getMTerm().getName() in clock_pin_names(iterm.getInst()):
                    return True
                if re.match(r"^(BUF|INV|CKINV)", master.getName()):
                    following.append(input_net(iterm.getInst(), "Y"))
        if not following:
            return False
        frontier = following
    return False


# An ungated root is a combinational cell of the clock controller (a root's test mux) that clocks other registers.
def is_ungated_root(cell):
    master = cell.getMaster()
    if not unescape(cell.getName()).startswith("u_clocks.") or master.isSequential() \
            or master.getName().startswith("ICG"):
        return False
    return any(iterm.isOutputSignal() and clocks_registers(iterm.getNet()) for iterm in cell.getITerms())


# The clock of a spare flop's clock pin: a root gate (a clock gate of the clock controller fed by an ungated root) or
# an ungated root, never a leaf gate, whose clock runs only while its bank is written. Returns the source's name and
# the fault, or None for a proper clock.
def spare_clock(iterm):
    cell, reason = clock_driver(iterm)
    if cell is None:
        return None, reason
    name = unescape(cell.getName())
    master = cell.getMaster().getName()
    if master.startswith("ICG"):
        if not name.startswith("u_clocks."):
            return name, f"is on the clock of leaf gate {name}, which runs only while its bank is written"
        upstream, _ = clock_driver(cell.findITerm("CLK"))
        if upstream is None or not is_ungated_root(upstream):
            return name, f"is on the clock gate {name}, which is no root gate"
        return f"root gate {name}", None
    if is_ungated_root(cell):
        return f"ungated root {name}", None
    if is_tie(cell.getMaster()):
        return name, f"is on the tie cell {name}, not on a clock"
    return name, f"is on a net from {name}, which is neither a root gate nor an ungated root"


# Spare cells are named spare_gNN_KIND_I and are judged by their wiring too: every input on a tie cell of the spare's
# own group, except a spare flop's clock pin, which must be on a root gate or an ungated root, and every output open.
# Returns None for a cell that is no spare, else the faults found (none for a proper spare).
def spare_faults(inst):
    name = unescape(inst.getName())
    if not is_spare(inst):
        return None
    group = spare_group(name)
    faults = [] if group else [f"name has no group (spare_gNN_KIND_I)"]
    flop = is_flop(inst.getMaster())
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None and not is_tie(inst.getMaster()):
                faults.append(f"output {pin} drives {unescape(net.getName())}")
            continue
        if flop and pin in clock_pin_names(inst):
            source, fault = spare_clock(iterm)
            if fault:
                faults.append(f"clock pin {pin} {fault}")
            continue
        driver = driver_of(net)
        if driver is None or not is_tie(driver.getInst().getMaster()):
            faults.append(f"input {pin} is on {unescape(net.getName()) if net else 'no net'}, not on a tie cell")
        elif group and spare_group(unescape(driver.getInst().getName())) != group:
            faults.append(f"input {pin} is on the tie cell {unescape(driver.getInst().getName())}, "
                          f"not on one of group {group}")
    return faults


def is_eco_hold(inst):
    return unescape(inst.getName()).startswith("eco_hold_")


def matches_any(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def run(main):
    try:
        status = main()
    except CheckError as error:
        say(f"FAIL: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
