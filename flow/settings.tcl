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
set clock_region_outside {u_clocks.u_divider.u_port_buffer u_clocks.u_divider.u_port_driver}
set clock_region_roots {u_clocks.u_core_mux.u_test_mux u_clocks.u_smp_mux.u_test_mux}
set root_cells {u_clocks.u_*_mux.u_gate_? u_clocks.u_*_mux.u_combine u_clocks.u_*_mux.u_test_mux
  u_clocks.u_*.u_scan_gate u_clocks.u_divider.u_func_gate u_clocks.u_divider.u_test_mux}
set root_cell_flavour SL
set forward_cells u_clocks.u_divider.u_port_*
set forward_fast_cells u_clocks.u_divider.u_port_*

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

# Spare cells
set spare_prefix spare
set spare_vt _ASAP7_75t_R
set spare_mix {
  inv   INVx1   2
  buf   BUFx2   1
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  ao22  AO22x1  1
  sdff  SDFHx1  1
  tiehi TIEHIx1 1
  tielo TIELOx1 1
}
set spare_tie_low_pin L
set spare_pitch 27.0
set spare_reach 15.0
set spare_units {u_sched u_cfg u_corr u_coef}
set spare_cell_step 1.3
set spare_clock_clearance 1.0
# A spare flop may take its clock only from a root gate or an ungated root, never from a leaf gate
set spare_clock_sources {
  u_clocks.u_core_mux.u_test_mux  clk_core
  u_clocks.u_corr_gate.u_icg      clk_corr
  u_clocks.u_solver_gate.u_icg    clk_solver
  u_clocks.u_coefmem_gate.u_icg   clk_coefmem
  u_clocks.u_stream_gate.u_icg    clk_stream
  u_clocks.u_smp_mux.u_test_mux   clk_smp
  u_clocks.u_capture_gate.u_icg   clk_capture
  u_clocks.u_divider.u_test_mux   clk_cfg
}
# Ungated roots whose trees stay in the clock control region: only spare flops within the spare reach of it take them
set spare_region_clocks {clk_core clk_smp}

# Clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_port_buffer BUFx6f_ASAP7_75t_SL
set forward_levels 1
set clock_cell_swaps {u_clocks.u_divider.divider* DFFASRHQNx1_ASAP7_75t_SL}
set divider_cells u_clocks.u_divider.divider*
# The inverter on the divider's output, sized for the duty cycle at cfg_clk
set divider_inverter INVx5_ASAP7_75t_SL
set lone_buffer_load u_clocks.u_divider.u_test_mux
set cts_max_skew 30
# The buffer that each root test mux drives, the only load besides the divider on the core root
set root_buffers {u_clocks.u_core_mux.u_test_mux BUFx2_ASAP7_75t_SL u_clocks.u_smp_mux.u_test_mux BUFx2_ASAP7_75t_SL}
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

# Scan connection hold
set scan_hold_target 20.0
# Margins from the Q-to-SI hops near the target. Routing took up to 8.3 ps from a hop's slack after the tree, and
# over 3.5 ps from one hop in 100, so 5 ps after the tree leaves about 30 hops to the routed stage. 10 ps left 3 and
# cost 3,000 more delay cells. On the routed layout the sign-off extraction gave up to 2.5 ps less slack than the
# flow's own (0.55 ps at the median), which the 3 ps after routing covers.
set scan_hold_cts_margin 5.0
set scan_hold_route_margin 3.0
set scan_hold_rounds 2
# Hold that each delay cell adds in front of one SI pin at the fast corner, as timed after the tree, smallest first
set scan_hold_cell_gains {HB1xp67_ASAP7_75t_R 12.0 HB2xp67_ASAP7_75t_R 21.0 HB3xp67_ASAP7_75t_R 31.0
  HB4xp67_ASAP7_75t_R 42.0}

# Finishing
set fill_cells {}
foreach vt {L R SL} {
  foreach base {FILLERxp5 FILLER} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}
set picture_width 600
