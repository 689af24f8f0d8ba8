include = "signoff/copepodin_cal.limits.toml"
design = "design.json"

[files]
synth = "build/copepodin_cal/synth/copepodin_cal.v"
def = "build/copepodin_cal/6_final.def"
gds = "build/copepodin_cal/6_final.gds"

# Modes, the main one first
[[mode]]
name = "func_A"
sdc = ["constraints/func_A.sdc"]

[[mode]]
name = "func_B"
sdc = ["constraints/func_B.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Memories, with simulation models that carry the LEF's pin names
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after a first placement"

# Power over the workload's second round, at full load in mode A
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
