include = ["signoff/copepodin_cal.limits.toml", "signoff/copepodin_cal.common.toml"]
design = "design.json"

[files]
synth = "build/copepodin_cal/synth/copepodin_cal.v"
def = "build/copepodin_cal/6_final.def"
gds = "build/copepodin_cal/6_final.gds"

# Hand-off views, committed by 'make handoff', against the ones 'make views' has just built
[[rebuilt]]
committed = "handoff/copepodin_cal.lef"
built = "build/copepodin_cal/views/copepodin_cal.lef"

[[rebuilt]]
committed = "handoff/copepodin_cal_*.lib"
built = "build/copepodin_cal/views/copepodin_cal_*.lib"

[[rebuilt]]
committed = "handoff/copepodin_cal_*.sdc"
built = "build/copepodin_cal/views/copepodin_cal_*.sdc"
