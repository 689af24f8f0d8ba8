# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, middle straps over cells and macros, top straps with the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $top_strap_pitch \
  -offset $top_strap_offset
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays on V6 and V8 break the cut spacing of the kit's rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Capture buffers: M5 straps at a finer pitch, because each is only 8.4 um wide and the core pitch crosses its
# M4 supply pins once or twice
define_pdn_grid -name capture_macros -voltage_domains CORE -macro -cells $dense_macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid capture_macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $dense_m5_pitch \
  -offset $dense_m5_offset
add_pdn_connect -grid capture_macros -layers {M4 M5}
add_pdn_connect -grid capture_macros -layers {M5 M6}

# Other macro supply pins on M4, reached from the M5 straps that cross them
set macro_masters {}
foreach master $::env(MACROS) {
  if {$master ni $dense_macros} {
    lappend macro_masters $master
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
