# ECO settings

# Scan-input hold
set eco_sdc constraints/scan_shift.sdc
set hold_target 21.0
set hold_cell HB4xp67_ASAP7_75t_R
set hold_cell_min_delay 12.0
set hold_prefix eco_hold
set hold_search_rows 8
set hold_search_sites 80
set load_rounds 6
set load_tolerance 0.005
set wire_cap_per_um 0.15

# Held routing only: launches with less functional setup slack than setup_guard (mode of setup_sdc, the one with
# the least) keep their slow-corner load between critical_tolerance below and load_excess above 1.0 (eco/loads.tcl)
set load_excess 0.02
set critical_tolerance 0.06
set setup_sdc constraints/func_A.sdc
set setup_guard 50.0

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
# In the modes of spare_clock_modes, no spare group and no moved spare comes within spare_clock_clearance (um) of a
# clock source cell (eco/eco.tcl)
set spare_clock_modes {local}
set spare_clock_clearance 1.0
# Local mode: a spare whose signal pins lie under 1.0 wire on these layers moves to a clear free site within
# spare_move_rows rows and spare_move_sites sites of its legalized place, the one nearest its place in the group
# (eco/eco.tcl)
set spare_clear_modes {local}
set spare_clear_layers {M1 M2}
set spare_move_rows 8
set spare_move_sites 80

# Held routing (ECO_ROUTING=held, keep and local): where the router finds a changed net's pin shut in by held metal,
# the held nets with metal on pin_layers within release_margin of the pin are released and routed again
# (eco/route_rounds.sh bounds the attempts); held nets named in the router's violations are released in at most
# release_attempts fixes. A released net is routed anew, except in the local mode, where it keeps its own wire and
# the router changes only what it must. Held shapes are indexed in square bins of release_bin. changed_spacing gives, for
# each mode, the spacing rule under which new nets are routed (empty: the layer's own).
set pin_layers {M1 M2 M3}
set release_margin 0.05
set release_bin 1.0
set release_attempts 4
set changed_spacing {held {} keep *2 local *2}
