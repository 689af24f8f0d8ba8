# Copepodin-CAL sign-off settings of every layout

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_corr.start_toggle", "u_corr.prepare_toggle", "u_corr.release_toggle", "u_sched.abort_toggle"]
reason = "start, prepare, release and abort are toggles, each taken through a two-flop synchronizer to an edge detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture[*].u_capture.wcount_gray"]
to = ["u_corr.g_count[*].u_count_sync.stage"]
reason = "the write counts are Gray coded, so one bit changes per written sample, and are decoded after two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.guard", "u_cfg.timeout", "u_cfg.turnaround"]
to = ["u_sched.guard_set", "u_sched.timeout_set", "u_sched.turnaround_set", "u_sched.tx_delay"]
reason = "the settings change only with an accepted start, ahead of its toggle, and the scheduler takes them on the synchronized start"

[[crossing]]
scheme = "qualified"
from = ["u_sched.abort_cause", "u_sched.late_panels"]
to = ["u_corr.abort_cause", "u_corr.late_panels"]
reason = "the abort cause and late panels are held from before the abort toggle to the next round, and taken on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.rate_b", "u_clocks.u_cfg_reset.stage[1]", "u_clocks.u_core_mux.sync_a[1]", "u_clocks.u_core_mux.sync_b[1]",
        "u_clocks.u_smp_mux.sync_a[1]", "u_clocks.u_smp_mux.sync_b[1]"]
to = ["u_clocks.u_core_mux.sync_a", "u_clocks.u_core_mux.sync_b", "u_clocks.u_smp_mux.sync_a", "u_clocks.u_smp_mux.sync_b"]
gated_by = ["u_cfg.rate_b", "u_clocks.u_cfg_reset.stage[1]", "u_clocks.u_core_mux.sync_a[1]", "u_clocks.u_core_mux.sync_b[1]",
            "u_clocks.u_smp_mux.sync_a[1]", "u_clocks.u_smp_mux.sync_b[1]"]
reason = "each side of a root mux takes the rate request, gated by the other side's enable, through two flops on its own source; request and enable never change together, because each waits for the other"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_smp_mux.sync_a[1]", "u_clocks.u_smp_mux.sync_b[1]"]
to = ["u_clocks.u_mux_state_sync.stage"]
reason = "the sample mux enables reach the core root through a two-flop synchronizer each, for rate_active and switch_busy; the core mux enables cross there only while a switch runs, and are constant in either mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_smp_reset.stage[2]"]
to = ["u_corr.u_smp_reset_sync.stage"]
reason = "the synchronized sample reset reaches the core as a level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_smp_n"]
to = ["u_clocks.u_core_reset.stage", "u_clocks.u_smp_reset.stage", "u_clocks.u_smp_top_reset.stage"]
reason = "the resets assert at once and release through the synchronizer's own flops on the domain's root"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clocks.u_core_mux.sync_a", "u_clocks.u_core_mux.sync_b", "u_clocks.u_smp_mux.sync_a", "u_clocks.u_smp_mux.sync_b",
      "u_clocks.u_divider.divider"]
reason = "the mux flops reset to the values their inputs hold while the configuration reset lasts, so their release changes nothing; the divider's first edge after release falls while the configuration domain is still held in reset by the core reset, three core edges longer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after a first placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one gated branch of a root to another"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
         "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every register field lies in bits 15:0, and writes to unused bits are ignored"

# Power over the workload's second round, at full load in mode A
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
