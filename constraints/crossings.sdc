# Clock-domain crossings and asynchronous inputs

# Every crossing is bounded from its source registers to the first stage of its synchronizer, or to the registers
# that take held data, by one period of the destination clock at rate A. That is the shortest period the
# destination has in any mode, so the same bounds serve mode B and scan shift.
#
# Hold is not checked on these paths. A first stage that takes a new value one cycle early only shortens the
# synchronizer's latency by a cycle, and held data stays stable for cycles on both sides of the edge that takes
# it. In scan shift every register runs on clk_scan, so the paths lie inside one clock there, and they are false
# in that mode because scan_en makes every flop take SI instead of D. The held-data check (check-held-data)
# asserts these claims in simulation of both rate modes and shows that scan_en runs every gated clock in scan
# shift, and the only first-stage step of several bits that it allows is a write count cleared by the sample
# reset, after which the correlator stops within four core cycles.
set core_bound 904.224
set sample_bound 2034.505

# Asynchronous resets
# rst_n reaches only the asynchronous pins of the reset synchronizers, the root mux flops and the divider.
set_max_delay -ignore_clock_latency $core_bound -from [get_ports rst_n] \
  -to [get_cells {u_clocks.u_core_reset.stage* u_clocks.u_smp_reset.stage* u_clocks.u_smp_top_reset.stage*
                  u_clocks.u_core_mux.sync_* u_clocks.u_smp_mux.sync_* u_clocks.u_divider.divider*}]
# rst_n has no hold requirement, since the synchronizers release it
set_false_path -hold -from [get_ports rst_n]

# rst_smp_n reaches only the sample reset synchronizer
set_max_delay -ignore_clock_latency $sample_bound -from [get_ports rst_smp_n] -to [get_cells u_clocks.u_smp_reset.stage*]
# rst_smp_n has no hold requirement, since the synchronizer releases it
set_false_path -hold -from [get_ports rst_smp_n]

# Root mux requests
# The rate request (rate_b, held off during the configuration reset) enters each side of a root mux through two
# flops on that side's own source, together with the other side's enable.
set rate_request [get_cells {u_cfg.rate_b* u_clocks.u_cfg_reset.stage?1?*}]

# Core mux, side A on clk_pll_a
set_max_delay -ignore_clock_latency 904.224 -from [concat $rate_request [get_cells {u_clocks.u_core_mux.sync_b?1?*}]] \
  -to [get_pins {u_clocks.u_core_mux.sync_a?0?*/D}]
# Same crossing, no hold check
set_false_path -hold -from [concat $rate_request [get_cells {u_clocks.u_core_mux.sync_b?1?*}]] \
  -to [get_pins {u_clocks.u_core_mux.sync_a?0?*/D}]

# Core mux, side B on clk_pll_b
set_max_delay -ignore_clock_latency 1356.336 -from [concat $rate_request [get_cells {u_clocks.u_core_mux.sync_a?1?*}]] \
  -to [get_pins {u_clocks.u_core_mux.sync_b?0?*/D}]
# Same crossing, no hold check
set_false_path -hold -from [concat $rate_request [get_cells {u_clocks.u_core_mux.sync_a?1?*}]] \
  -to [get_pins {u_clocks.u_core_mux.sync_b?0?*/D}]

# Sample mux, side A on clk_smp_a
set_max_delay -ignore_clock_latency 2034.505 -from [concat $rate_request [get_cells {u_clocks.u_smp_mux.sync_b?1?*}]] \
  -to [get_pins {u_clocks.u_smp_mux.sync_a?0?*/D}]
# Same crossing, no hold check
set_false_path -hold -from [concat $rate_request [get_cells {u_clocks.u_smp_mux.sync_b?1?*}]] \
  -to [get_pins {u_clocks.u_smp_mux.sync_a?0?*/D}]

# Sample mux, side B on clk_smp_b
set_max_delay -ignore_clock_latency 4069.010 -from [concat $rate_request [get_cells {u_clocks.u_smp_mux.sync_a?1?*}]] \
  -to [get_pins {u_clocks.u_smp_mux.sync_b?0?*/D}]
# Same crossing, no hold check
set_false_path -hold -from [concat $rate_request [get_cells {u_clocks.u_smp_mux.sync_a?1?*}]] \
  -to [get_pins {u_clocks.u_smp_mux.sync_b?0?*/D}]

set mux_enables [get_cells {u_clocks.u_core_mux.sync_??1?* u_clocks.u_smp_mux.sync_??1?*}]
# The mux enables cross into the core root, where rate_active and switch_busy are formed
set_max_delay -ignore_clock_latency $core_bound -from $mux_enables -to [get_pins {u_clocks.u_mux_state_sync.stage?0?*/D}]
# Same crossing, no hold check
set_false_path -hold -from $mux_enables -to [get_pins {u_clocks.u_mux_state_sync.stage?0?*/D}]

# Core to sample
set core_events [get_cells {u_corr.start_toggle* u_corr.prepare_toggle* u_corr.release_toggle*}]
# Start, prepare and release are toggles, each through its own two-flop synchronizer in the scheduler
set_max_delay -ignore_clock_latency $sample_bound -from $core_events -to [get_pins {u_sched.u_event_sync.stage?0?*/D}]
# Same crossing, no hold check
set_false_path -hold -from $core_events -to [get_pins {u_sched.u_event_sync.stage?0?*/D}]

set settings [get_cells {u_cfg.guard* u_cfg.timeout* u_cfg.turnaround*}]
set settings_taken [get_pins {u_sched.guard_set*/D u_sched.timeout_set*/D u_sched.turnaround_set*/D u_sched.tx_delay*/D}]
# The guard, timeout and turnaround settings change only with an accepted start, before its toggle, and the
# scheduler takes them on the synchronized start event.
set_max_delay -ignore_clock_latency $sample_bound -from $settings -to $settings_taken
# Same crossing, no hold check
set_false_path -hold -from $settings -to $settings_taken

# Sample to core
# The abort toggle crosses through a two-flop synchronizer
set_max_delay -ignore_clock_latency $core_bound -from [get_cells u_sched.abort_toggle*] \
  -to [get_pins {u_corr.u_abort_sync.stage?0?*/D}]
# Same crossing, no hold check
set_false_path -hold -from [get_cells u_sched.abort_toggle*] -to [get_pins {u_corr.u_abort_sync.stage?0?*/D}]

set abort_details [get_cells {u_sched.abort_cause* u_sched.late_panels*}]
set abort_taken [get_pins {u_corr.abort_cause*/D u_corr.late_panels*/D}]
# The abort cause and the late panels are held from before the abort toggle until the next round, and the core
# takes them on the synchronized toggle.
set_max_delay -ignore_clock_latency $core_bound -from $abort_details -to $abort_taken
# Same crossing, no hold check
set_false_path -hold -from $abort_details -to $abort_taken

set gray_counts [get_cells {u_capture*.u_capture.wcount_gray*}]
# The write count of each capture buffer is Gray coded, so one bit changes per sample, and a bound of one core
# period keeps the skew between its bits below one sampling interval.
set_max_delay -ignore_clock_latency $core_bound -from $gray_counts \
  -to [get_pins {u_corr.g_count*.u_count_sync.stage?0?*/D}]
# Same crossing, no hold check
set_false_path -hold -from $gray_counts -to [get_pins {u_corr.g_count*.u_count_sync.stage?0?*/D}]

# The synchronized sample reset is synchronized again into the core, which aborts a round on it
set_max_delay -ignore_clock_latency $core_bound -from [get_cells {u_clocks.u_smp_reset.stage?2?*}] \
  -to [get_pins {u_corr.u_smp_reset_sync.stage?0?*/D}]
# Same crossing, no hold check
set_false_path -hold -from [get_cells {u_clocks.u_smp_reset.stage?2?*}] \
  -to [get_pins {u_corr.u_smp_reset_sync.stage?0?*/D}]
