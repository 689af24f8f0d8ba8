# Macro placement

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Macro origins sit on a grid common to the sites and the M5 tracks across, and to the rows and the M4
# tracks up, so that every macro pin lies on a routing track in either orientation.
set grid_x 0.432
set grid_y 2.16

proc snap {value grid {mode round}} {
  set steps [expr {$value / $grid}]
  if {$mode eq "floor"} {
    set steps [expr {floor($steps + 1e-9)}]
  } else {
    set steps [expr {round($steps)}]
  }
  return [format %.3f [expr {$steps * $grid}]]
}

proc put_macro {inst x y orientation} {
  set x [snap $x $::grid_x]
  set y [snap $y $::grid_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "flow: macro %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Capture buffers: two columns of four on the west, buffer p opposite buffer p+4
set captures [macros_of fakeregfile_64x64]
lassign [macro_size [lindex $captures 0]] capture_width capture_height
set column_height [expr {4 * $capture_height + 3 * $capture_gap}]
set column_top [expr {$core_bottom + ($core_height + $column_height) / 2}]
set column_top [expr {$core_bottom + [snap [expr {$column_top - $core_bottom}] $grid_y floor]}]
set inner_left [snap [expr {$core_left + $capture_width + $capture_channel}] $grid_x]
foreach inst $captures index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 4}]
  set y [expr {$column_top - ($row + 1) * $capture_height - $row * $capture_gap}]
  set y [expr {$core_bottom + [snap [expr {$y - $core_bottom}] $grid_y floor]}]
  if {$index < 4} {
    put_macro $inst $core_left $y MY
  } else {
    put_macro $inst $inner_left $y R0
  }
}
set capture_bottom [expr {$column_top - $column_height}]

# Twiddle table: south-west corner under the capture columns, pins toward the lanes
set twiddle {}
set coefficient {}
foreach inst [macros_of fakeram7_128x64] {
  if {[string match *twiddle* [$inst getName]]} {
    set twiddle $inst
  } else {
    set coefficient $inst
  }
}
put_macro $twiddle $core_left $core_bottom MY

# Response memories: one column east of the lanes, pins toward the solver
set responses [macros_of fakeram_256x128]
lassign [macro_size [lindex $responses 0]] response_width response_height
set response_left [snap [expr {$core_right - $solver_band - $response_width}] $grid_x floor]
set stack_height [expr {2 * $response_height + $response_gap}]
set stack_bottom [expr {$core_bottom + [snap [expr {($core_height - $stack_height) / 2}] $grid_y floor]}]
foreach inst $responses index {0 1} {
  put_macro $inst $response_left [expr {$stack_bottom + $index * ($response_height + $response_gap)}] MY
}

# Coefficient memory: east edge facing the solver, or the north-east corner when the core is narrow
lassign [macro_size $coefficient] coef_width coef_height
set coef_left [snap [expr {$core_right - $coef_width}] $grid_x floor]
if {$core_width >= $coef_full_width} {
  set coef_bottom [expr {$core_bottom + ($core_height - $coef_height) / 2}]
} else {
  set coef_bottom [expr {$core_top - $coef_height}]
}
set coef_bottom [expr {$core_bottom + [snap [expr {$coef_bottom - $core_bottom}] $grid_y floor]}]
put_macro $coefficient $coef_left $coef_bottom R0

# Hold every macro where it stands
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
