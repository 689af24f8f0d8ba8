# Spare cells of a flat netlist

import fnmatch
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def unescape(name):
    return name.replace("\\", "").strip()


# Instances with their pin connections; an open pin has an empty net
def read_instances(text):
    found = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        found.append((master, unescape(name), pins))
    return found


def kit_name(master):
    return re.sub(r"_ASAP7_75t_(?:L|SL)$", "_ASAP7_75t_R", master)


# Input and output pins of every kit cell, from the kit's Verilog models
def read_ports(models):
    ports = {}
    for path in sorted(Path(models).glob("asap7sc7p5t_*.v")):
        module = None
        for line in path.read_text().splitlines():
            match = re.match(r"^\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                ports[module] = {"input": set(), "output": set()}
                continue
            match = re.match(r"^\s*(input|output)\s+(.*?);", line)
            if match and module:
                ports[module][match.group(1)].update(name.strip() for name in match.group(2).split(","))
    if not ports:
        raise ValueError(f"no kit cell models in {models}")
    return ports


def is_tie(master):
    return master.startswith(("TIEHI", "TIELO"))


# The group of a spare named spare_gNN_KIND_I, or None
def spare_group(name):
    match = re.match(r"^(spare_g\d+)_", name)
    return match.group(1) if match else None


# Faults of every cell named spare_*: an input not on the net of a tie cell of its own group, a spare flop's clock on a
# tie cell or open, or an output on a net. Where a spare flop's clock comes from is judged on the layout.
def spare_faults(instances, ports):
    tie_nets = {}
    for master, name, pins in instances:
        if is_tie(master):
            for net in pins.values():
                if net:
                    tie_nets[unescape(net)] = name
    faults = {}
    for master, name, pins in instances:
        if not fnmatch.fnmatchcase(name, "spare_*"):
            continue
        cell = ports.get(kit_name(master))
        if cell is None:
            faults[name] = [f"{master} is no kit cell"]
            continue
        group = spare_group(name)
        found = [] if group else ["name has no group (spare_gNN_KIND_I)"]
        for pin in sorted(cell["output"]):
            if pins.get(pin) and not is_tie(master):
                found.append(f"output {pin} drives {unescape(pins[pin])}")
        for pin in sorted(cell["input"]):
            net = unescape(pins.get(pin, ""))
            if pin == "CLK":
                if not net or net in tie_nets:
                    found.append(f"clock pin CLK is on {net or 'no net'}, not on a clock")
                continue
            if net not in tie_nets:
                found.append(f"input {pin} is on {net or 'no net'}, not on a tie cell")
            elif group and spare_group(tie_nets[net]) != group:
                found.append(f"input {pin} is on the tie cell {tie_nets[net]}, not on one of group {group}")
        faults[name] = found
    return faults
