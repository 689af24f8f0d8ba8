# Layout settings by stage

# Floorplan
set core_utilization 0.52
set core_aspect 1.5
# The outline that release 1.2's netlist gives at 52% and 1.5 (cells 7,452.8 um2, macros 5,403.9 um2), held so
# that later flow changes never move it
set core_width 128.386
set core_height 192.579
set core_margin 2.16
set macro_halo 2.0
set capture_channel 23.0
set capture_gap 2.0
set response_gap 2.0
set solver_band 36.0
set coef_full_width 129.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_span 20.0
set clock_region_width 24.0
set clock_region_height 12.0
set clock_region_cells u_clocks.*
set clock_region_outside {u_clocks.u_divider.u_port_buffer}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.300
set dense_macros {fakeregfile_64x64}
set dense_m5_pitch 1.728
set dense_m5_offset 0.432
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set top_strap_width 1.6
set top_strap_spacing 1.0
set top_strap_pitch 10.8
set top_strap_offset 2.0
set m7_width 0.544
set m7_spacing 0.4
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_chains 16
set lockup_cell DLLx1_ASAP7_75t_L

# Placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_L
set dont_touch_clock_cells 1

# Clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_port_buffer BUFx6f_ASAP7_75t_SL
set forward_levels 1
set clock_cell_swaps {u_clocks.u_divider.divider* DFFASRHQNx1_ASAP7_75t_SL
  u_clocks.u_divider.u_buffer BUFx6f_ASAP7_75t_SL}
set divider_cells u_clocks.u_divider.divider*
set divider_inverter INVx3_ASAP7_75t_SL
set lone_buffer_load u_clocks.u_divider.u_test_mux
set cts_max_skew 30
set clock_ports {clk_pll_a clk_pll_b clk_smp_a clk_smp_b clk_scan}
set unbalanced_sinks {u_clocks.u_divider.* u_clocks.u_core_mux.* u_clocks.u_smp_mux.*}
set clock_wire_layer M5

# Timing repair
set setup_margin 0.0
set hold_margin 10.0
set scan_hold_margin 10.0
set scan_in_delay_cell HB4xp67_ASAP7_75t_R
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set repair_max_utilization 80

# Finishing
set fill_cells {}
foreach vt {L R SL} {
  foreach base {FILLERxp5 FILLER} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}
set picture_width 600
