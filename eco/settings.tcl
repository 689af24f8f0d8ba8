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
