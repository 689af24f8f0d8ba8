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


# Spare cells of an ECO are named spare_* and are judged by their wiring too: every input on a tie cell of the
# spare's own group and every output open. Returns None for a cell that is no spare, else the faults found (none
# for a proper spare).
def spare_faults(inst):
    name = unescape(inst.getName())
    if not fnmatch.fnmatchcase(name, "spare_*"):
        return None
    group = spare_group(name)
    faults = [] if group else [f"name has no group (spare_gNN_KIND_I)"]
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None and not is_tie(inst.getMaster()):
                faults.append(f"output {pin} drives {unescape(net.getName())}")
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
