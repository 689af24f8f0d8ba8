# Damaged copy of a placed layout, for the floorplan check's bad run

import argparse
import csv
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import read_layout, run, say, unescape


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    database, block = read_layout(args.lef, args.def_path)
    insts = {unescape(inst.getName()): inst for inst in block.getInsts()}

    # Turn the outer capture macro of panel 0 round
    macro = next(inst for name, inst in insts.items() if name.startswith("u_capture[0].") and inst.getMaster().isBlock())
    left, bottom = macro.getBBox().xMin(), macro.getBBox().yMin()
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R0")
    macro.setLocation(left, bottom)
    macro.setPlacementStatus("FIRM")
    say(f"damage: {unescape(macro.getName())} turned to R0")

    # Move fe_sample[0] to the east edge
    term = block.findBTerm("fe_sample[0]")
    die = block.getDieArea()
    pin = term.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    middle = (die.yMin() + die.yMax()) // 2
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(term)
    odb.dbBox.create(pin, layer, die.xMax() - width, middle, die.xMax(), middle + height)
    pin.setPlacementStatus("PLACED")
    say("damage: fe_sample[0] moved to the east edge")

    # Put one cell inside the halo east of an inner capture macro
    inner = next(inst for name, inst in insts.items() if name.startswith("u_capture[4].") and inst.getMaster().isBlock())
    row = next(row for row in block.getRows() if row.getBBox().yMin() >= inner.getBBox().yMin())
    site = row.getSite().getWidth()
    x = row.getOrigin()[0] + ((inner.getBBox().xMax() + 500 - row.getOrigin()[0]) // site) * site
    victim = next(inst for name, inst in insts.items() if name.startswith("u_cfg.") and not inst.getMaster().isBlock())
    victim.setLocation(x, row.getBBox().yMin())
    say(f"damage: {unescape(victim.getName())} put inside the halo of {unescape(inner.getName())}")
    # Add a spare flop whose data input sits on a working net, so it is no proper spare
    flop = database.findMaster("SDFHx1_ASAP7_75t_R")
    model = next(inst for name, inst in insts.items() if name.startswith("u_solver.") and inst.getMaster() == flop)
    spare = odb.dbInst.create(block, flop, "spare_damage_flop")
    spare.setLocation(*model.getLocation())
    spare.setOrient(model.getOrient())
    spare.setPlacementStatus("PLACED")
    spare.findITerm("D").connect(model.findITerm("D").getNet())
    say(f"damage: spare_damage_flop added with its D on {unescape(model.findITerm('D').getNet().getName())}")
    # Add a spare flop of group 99 whose inputs are all tied, but to the tie cell of group 98
    tie = odb.dbInst.create(block, database.findMaster("TIELOx1_ASAP7_75t_R"), "spare_g98_tielo_0")
    tie.setLocation(*model.getLocation())
    tie.setPlacementStatus("PLACED")
    tie_net = odb.dbNet.create(block, "spare_g98_tie_lo")
    tie.findITerm("L").connect(tie_net)
    crossed = odb.dbInst.create(block, flop, "spare_g99_sdff_0")
    crossed.setLocation(*model.getLocation())
    crossed.setOrient(model.getOrient())
    crossed.setPlacementStatus("PLACED")
    for pin in ("CLK", "D", "SE", "SI"):
        crossed.findITerm(pin).connect(tie_net)
    say("damage: spare_g99_sdff_0 added with every input on the tie cell of group 98")
    # Add a spare flop of group 97, tied to its own group, but clocked by a leaf gate of u_cfg
    leaf = next(inst for name, inst in insts.items()
                if name.startswith("u_cfg.") and inst.getMaster().getName().startswith("ICG"))
    tie = odb.dbInst.create(block, database.findMaster("TIELOx1_ASAP7_75t_R"), "spare_g97_tielo_0")
    tie.setLocation(*model.getLocation())
    tie.setPlacementStatus("PLACED")
    tie_net = odb.dbNet.create(block, "spare_g97_tie_lo")
    tie.findITerm("L").connect(tie_net)
    gated = odb.dbInst.create(block, flop, "spare_g97_sdff_0")
    gated.setLocation(*model.getLocation())
    gated.setOrient(model.getOrient())
    gated.setPlacementStatus("PLACED")
    for pin in ("D", "SE", "SI"):
        gated.findITerm(pin).connect(tie_net)
    gated.findITerm("CLK").connect(leaf.findITerm("GCLK").getNet())
    say(f"damage: spare_g97_sdff_0 added on its own tie cell, clocked by the leaf gate {unescape(leaf.getName())}")
    odb.write_def(block, os.path.join(args.out, "placed.def"))

    # Drop one flop from the middle of chain 3
    with open(args.chains) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    chain = [row for row in rows if row["chain"] == "3"]
    dropped = chain[len(chain) // 2]
    with open(os.path.join(args.out, "scan_chains.tsv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(row for row in rows if row is not dropped)
    say(f"damage: {unescape(dropped['instance'])} dropped from the chain list")

    # Let signals reach M8
    text = open(args.settings).read()
    text = re.sub(r"(?m)^set signal_layers .*$", "set signal_layers M2-M8", text)
    with open(os.path.join(args.out, "settings.tcl"), "w") as handle:
        handle.write(text)
    say("damage: signal layers up to M8")
    return 0


if __name__ == "__main__":
    run(main)
