include = ["signoff/copepodin_cal.limits.toml", "signoff/copepodin_cal.common.toml"]
design = "design.json"

# Release 1.1: the ECO layout, with the netlist of release 1.0's synthesis
[files]
synth = "build/copepodin_cal/synth/copepodin_cal.v"
def = "build/copepodin_cal_eco/6_final.def"
gds = "build/copepodin_cal_eco/6_final.gds"

# Everything but the delay cells, the spares and their wires stays as released in 1.0
[frozen]
start = "build/copepodin_cal/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "spare cells are added for later metal fixes: their inputs are tied low and their outputs left open, so they drive nothing"

# The ECO's own targets: setup no more than 2 ps below release 1.0, hold no worse
[[goal]]
figure = "setup_slack_ns"
min = 0.03517

[[goal]]
figure = "hold_slack_ns"
min = 0.008417

# Hand-off views of the ECO layout, against the ones just built
[[rebuilt]]
committed = "handoff/1.1/copepodin_cal.lef"
built = "build/copepodin_cal_eco/views/copepodin_cal.lef"

[[rebuilt]]
committed = "handoff/1.1/copepodin_cal_*.lib"
built = "build/copepodin_cal_eco/views/copepodin_cal_*.lib"

[[rebuilt]]
committed = "handoff/1.1/copepodin_cal_*.sdc"
built = "build/copepodin_cal_eco/views/copepodin_cal_*.sdc"
