# Pin placement by edge

set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

proc port_names {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# West: each panel's front-end pins beside its capture buffer
foreach inst $captures panel {0 1 2 3 4 5 6 7} {
  set bottom [microns [[$inst getBBox] yMin]]
  set top [microns [[$inst getBBox] yMax]]
  set names [concat [port_names "fe_valid\\\[$panel\\\]"] [port_names "fe_tx_en\\\[$panel\\\]"] \
    [port_names "fe_rx_win\\\[$panel\\\]"]]
  for {set bit [expr {32 * $panel}]} {$bit < 32 * $panel + 32} {incr bit} {
    lappend names "fe_sample\[$bit\]"
  }
  # Panels p and p+4 share a row of buffers, so each takes one half of its span.
  set half [expr {($top - $bottom) / 2}]
  if {$panel < 4} {
    set span [list [expr {$bottom + $half}] $top]
  } else {
    set span [list $bottom [expr {$bottom + $half}]]
  }
  set_io_pin_constraint -pin_names $names -region left:[join $span -]
}

# East: coefficient stream
set_io_pin_constraint -pin_names [port_names coef_*] -region right:*

# North: configuration interface and its clock
set_io_pin_constraint -pin_names [concat [port_names s_axi_*] cfg_irq cfg_clk] -region top:*

# South: clocks in the middle, then reset, test and scan pins
set middle [expr {$die_width / 2}]
set clocks {clk_pll_a clk_pll_b clk_smp_a clk_smp_b clk_scan}
set_io_pin_constraint -pin_names $clocks \
  -region bottom:[expr {$middle - $clock_pin_span / 2}]-[expr {$middle + $clock_pin_span / 2}]
set_io_pin_constraint -pin_names [concat rst_n rst_smp_n test_mode scan_en [port_names scan_in*] \
  [port_names scan_out*]] -region bottom:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 \
  -min_distance_in_tracks
