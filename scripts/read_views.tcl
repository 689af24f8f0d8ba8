# Hand-off views read back at a chip top

set design copepodin_cal
set modes {func_A func_B scan_shift}
set corners {slow fast}

# Port groups with their budget as a share of the period of the clock they are timed against
set port_groups {
  {front end in}    input  {fe_*}                 0.45
  {front end out}   output {fe_*}                 0.40
  {coefficient in}  input  {coef_*}               0.50
  {coefficient out} output {coef_*}               0.50
  {AXI in}          input  {s_axi_*}              0.55
  {AXI out}         output {s_axi_* cfg_irq}      0.55
  {scan in}         input  {scan_* test_mode}     0.50
  {scan out}        output {scan_out*}            0.50
}

# In scan shift every port is timed against clk_scan at half its period
set scan_share 0.50

# Register fields use bits 15:0 only, so these inputs reach no register and carry no arc
set unread_inputs {^s_axi_(wdata\[(1[6-9]|2[0-9]|3[01])\]|wstrb\[[23]\])$}

# Pin sides and layers of the floorplan, and the supply layer
set pin_sides {
  west  {fe_*}                                M4
  east  {coef_*}                              M4
  north {s_axi_* cfg_irq cfg_clk}             M5
  south {clk_* rst_n rst_smp_n test_mode scan_en scan_in* scan_out*} M5
}
set supply_layer M9
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# The ports are characterised with this driver at every input and this load (fF) at every output
set input_driver {BUFx4_ASAP7_75t_R Y}
set output_load 10.0

proc fail {message} {
  puts "FAIL: $message"
  exit 2
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$what $path is missing or unreadable"
  }
  return $path
}

# Tcl takes Inf for a double, which the timer reports for a pin that no clock edge reaches
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e12}]
}

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc view_path {kind {mode ""} {corner ""}} {
  set folder [need VIEWS_DIR]
  switch -- $kind {
    lef     { return [file join $folder $::design.lef] }
    sdc     { return [file join $folder ${::design}_$mode.sdc] }
    lib     { return [file join $folder ${::design}_${mode}_$corner.lib] }
    netlist { return [file join [need LAYOUT_VIEWS] $::design.v] }
    spef    { return [file join [need LAYOUT_VIEWS] $::design.spef] }
  }
}

proc read_kit_lefs {} {
  foreach lef [concat [need TECH_LEF] [need CELL_LEFS]] {
    read_lef [need_file $lef "kit LEF"]
  }
}

proc corner_libs {corner} {
  return [expr {$corner eq "slow" ? [need SLOW_LIBS] : [need FAST_LIBS]}]
}

# Clocks, uncertainties and port delays of one constraints view
proc read_constraints {path} {
  set constraints [dict create clocks {} generated {} setup {} hold {} delays {} constants {}]
  set file [open [need_file $path "constraints view"] r]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $line -> name period port]} {
      dict set constraints clocks $name [list $period $port]
    } elseif {[regexp {^create_generated_clock -name (\S+) -source \[get_(?:pins|ports) \{([^\}]+)\}\](?: -master_clock \[get_clocks \{(\S+)\}\])? -divide_by (\d+)} \
                 $line -> name source master divide]} {
      if {$master eq ""} {
        dict for {clock fields} [dict get $constraints clocks] {
          if {[lindex $fields 1] eq $source} {
            set master $clock
          }
        }
      }
      dict set constraints generated $name [list $master $divide]
    } elseif {[regexp {^set_case_analysis (0|1) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
      dict set constraints constants $port $value
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
      dict set constraints $side $clock $value
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
                 $line -> direction value clock side reference port]} {
      dict set constraints delays $port direction $direction
      dict set constraints delays $port clock $clock
      dict set constraints delays $port reference [expr {$reference eq "" ? $clock : $reference}]
      dict set constraints delays $port $side $value
    }
  }
  if {[dict size [dict get $constraints clocks]] == 0 || [dict size [dict get $constraints delays]] == 0} {
    fail "$path holds no clocks or no port delays"
  }
  return $constraints
}

# Primary clock of a clock and the number of its periods in one period of the clock
proc clock_root {constraints clock} {
  set ratio 1
  while {[dict exists $constraints generated $clock]} {
    lassign [dict get $constraints generated $clock] clock divide
    set ratio [expr {$ratio * $divide}]
  }
  if {![dict exists $constraints clocks $clock]} {
    fail "clock $clock has no primary clock in the constraints view"
  }
  return [list $clock $ratio]
}

proc clock_period {constraints clock} {
  lassign [clock_root $constraints $clock] root ratio
  return [expr {[lindex [dict get $constraints clocks $root] 0] * $ratio}]
}

# Abstract: outline, pin sides and layers, supplies and obstructions
proc check_abstract {} {
  read_kit_lefs
  set lef [need_file [view_path lef] "abstract"]
  puts "views: abstract $lef"
  read_lef $lef
  set master [[ord::get_db] findMaster $::design]
  if {$master eq "NULL"} {
    fail "$lef defines no macro $::design"
  }
  if {[$master getType] ne "BLOCK"} {
    miss "$::design is of class [$master getType], not BLOCK"
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  puts [format "views: abstract outline %.3f x %.3f um" $width $height]

  # Pins against the floorplan's sides and layers
  set counts [dict create west 0 east 0 north 0 south 0]
  set signals 0
  set supplies {}
  foreach term [$master getMTerms] {
    set name [$term getName]
    set type [$term getSigType]
    set boxes {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend boxes $box
      }
    }
    if {$type eq "POWER" || $type eq "GROUND"} {
      set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
      if {$layers ne $::supply_layer} {
        miss "supply pin $name is on $layers, not $::supply_layer"
      }
      lappend supplies [format "%s on %s, %d straps" $name $layers [llength $boxes]]
      continue
    }
    incr signals
    if {[llength $boxes] != 1} {
      miss "pin $name has [llength $boxes] shapes, not one"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set side ""
    if {[$box xMin] == 0} {
      set side west
    } elseif {[$box xMax] == [$master getWidth]} {
      set side east
    } elseif {[$box yMax] == [$master getHeight]} {
      set side north
    } elseif {[$box yMin] == 0} {
      set side south
    }
    set expected ""
    foreach {want patterns want_layer} $::pin_sides {
      if {[matches $name $patterns]} {
        set expected $want
        break
      }
    }
    if {$side eq ""} {
      miss "pin $name does not touch the outline"
    } elseif {$side ne $expected} {
      miss "pin $name is on the $side edge, not $expected"
    } elseif {$layer ne $want_layer} {
      miss "pin $name is on $layer, not $want_layer"
    } else {
      dict incr counts $side
    }
  }
  puts "views: abstract $signals signal pins, [join [lmap {side count} $counts {format "%s %d" $side $count}] {, }]"
  if {[llength $supplies] != 2} {
    miss "the abstract has [llength $supplies] supply pins, not VDD and VSS"
  }
  puts "views: abstract [join $supplies {, }]"

  # Keep-out: every routing layer the block uses must be blocked over the whole outline
  set covered {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] \
          && [$box yMax] >= [$master getHeight]} {
      lappend covered $layer
    }
  }
  foreach layer $::blocked_layers {
    if {$layer ni $covered} {
      miss "the abstract leaves $layer open over part of the block"
    }
  }
  puts "views: abstract blocks [join [lsort -dictionary [lsearch -all -inline -glob $covered M*]] { }] over the whole outline"
}

# Clock arrival at the registers that the constraints view times each port against
proc measure_arrivals {} {
  set mode [need VIEW_MODE]
  set corner [need VIEW_CORNER]
  set constraints [read_constraints [view_path sdc $mode]]
  read_kit_lefs
  foreach lef [need MACRO_LEFS] {
    read_lef [need_file $lef "macro LEF"]
  }
  foreach lib [concat [corner_libs $corner] [need MACRO_LIBS]] {
    read_liberty [need_file $lib "Liberty"]
  }
  read_verilog [need_file [view_path netlist] "netlist view"]
  link_design $::design
  read_sdc [view_path sdc $mode]
  read_spef [need_file [view_path spef] "parasitics view"]
  puts [format "views: %s %s block setup slack %.1f ps on the netlist view" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]

  set references [lsort -unique [lmap {port fields} [dict get $constraints delays] {dict get $fields reference}]]
  set lines {}
  foreach reference $references {
    if {[dict exists $constraints clocks $reference] || [dict exists $constraints generated $reference]} {
      # A clock without a reference register counts from its own port, where the forwarded clock leaves
      set port [get_ports -quiet $reference]
      if {[llength $port] == 0} {
        fail "$reference is timed from no port of its own"
      }
      set pin [sta::get_port_pin $port]
    } else {
      set pin [get_pins -quiet $reference]
      if {[llength $pin] == 0} {
        fail "the constraints view names $reference, which the netlist view lacks"
      }
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
      set fall_early [get_property $pin arrival_min_fall]
      set fall_late [get_property $pin arrival_max_fall]
      if {[finite $fall_early] && [finite $fall_late]} {
        miss [format "%s %s reference register %s sees no rising clock edge, only a falling one at %.1f to %.1f ps" \
          $mode $corner $reference $fall_early $fall_late]
        continue
      }
      fail "no clock arrives at $reference"
    }
    puts [format "views: %s %s clock at %s, %.1f to %.1f ps" $mode $corner $reference $early $late]
    lappend lines [list $reference $early $late]
  }
  set path [file join [need VIEWS_WORK] arrivals_${mode}_$corner.txt]
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}

# Wrapper top from the abstract's signal pins
proc write_wrapper {master path} {
  set buses [dict create]
  set directions [dict create]
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set bit ""
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict lappend buses $name {*}$bit
    dict set directions $name [expr {[$term getIoType] eq "INPUT" ? "input" : "output"}]
  }
  set names [lsort [dict keys $buses]]
  set lines [list "module chip_top ([join $names {, }]);"]
  foreach name $names {
    set bits [dict get $buses $name]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend lines "  [dict get $directions $name] ${range}$name;"
  }
  lappend lines "  $::design u_cal ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  lappend lines "endmodule"
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
  return [tcl::mathop::+ {*}[lmap {name bits} $buses {expr {max(1, [llength $bits])}}]]
}

proc group_of {port direction mode} {
  foreach {group group_direction patterns share} $::port_groups {
    if {$direction eq $group_direction && [matches $port $patterns]} {
      return [list $group [expr {$mode eq "scan_shift" ? $::scan_share : $share}]]
    }
  }
  return {}
}

# Values of the model's arcs between a clock pin and a port pin, by role
proc arc_values {from to role} {
  set values {}
  foreach edge [get_timing_edges -from $from -to $to] {
    if {![string match "*$role" [get_property $edge full_name]]} {
      continue
    }
    foreach property {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} {
      set value [get_property $edge $property]
      if {[string is double -strict $value]} {
        lappend values $value
      }
    }
  }
  return $values
}

# Timing model of one mode and corner in a wrapper top, against the port budgets
proc check_model {} {
  set mode [need VIEW_MODE]
  set corner [need VIEW_CORNER]
  set work [need VIEWS_WORK]
  set constraints [read_constraints [view_path sdc $mode]]

  set arrivals [dict create]
  set file [open [need_file [file join $work arrivals_${mode}_$corner.txt] "arrival record"] r]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set arrivals [lindex $line 0] [lrange $line 1 2]
  }
  close $file

  # Read the abstract and the model as a chip top does
  read_kit_lefs
  read_lef [need_file [view_path lef] "abstract"]
  set lib [need_file [view_path lib $mode $corner] "timing model"]
  puts "views: $mode $corner model $lib"
  read_liberty $lib
  set driver_lib [lsearch -inline -glob [corner_libs $corner] *INVBUF_RVT*]
  read_liberty [need_file $driver_lib "driver Liberty"]
  set master [[ord::get_db] findMaster $::design]
  if {$master eq "NULL"} {
    fail "the abstract defines no macro $::design"
  }
  set wrapper [file join $work chip_top.v]
  set bits [write_wrapper $master $wrapper]
  read_verilog $wrapper
  link_design chip_top

  # The model must carry every pin of the abstract
  set model_pins [lsort [lmap pin [get_pins -quiet u_cal/*] {string range [get_full_name $pin] 6 end}]]
  foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] ni {POWER GROUND} && $name ni $model_pins} {
      miss "$mode $corner model has no pin $name"
    }
  }
  puts "views: $mode $corner model [llength $model_pins] pins linked of $bits in the abstract"

  # Clocks at the wrapper ports, ideal up to the block's pins
  dict for {clock fields} [dict get $constraints clocks] {
    lassign $fields period port
    create_clock -name $clock -period $period [get_ports $port]
    set_propagated_clock [get_clocks $clock]
  }
  dict for {side values} [dict filter $constraints key setup hold] {
    dict for {clock value} $values {
      if {[dict exists $constraints clocks $clock]} {
        set_clock_uncertainty -$side $value [get_clocks $clock]
      }
    }
  }

  # A forwarded clock becomes a virtual clock whose edges fall on every N-th edge of its root, and the model's arcs
  # relate its ports to the root, so the paths get N root periods.
  set virtual {}
  foreach clock [lsort -unique [lmap {port fields} [dict get $constraints delays] {dict get $fields clock}]] {
    if {[dict exists $constraints clocks $clock]} {
      continue
    }
    lassign [clock_root $constraints $clock] root ratio
    create_clock -name $clock -period [clock_period $constraints $clock]
    foreach side {setup hold} {
      set value [dict get $constraints $side $clock]
      set_clock_uncertainty -$side $value [get_clocks $clock]
      set_clock_uncertainty -$side $value -from [get_clocks $clock] -to [get_clocks $root]
      set_clock_uncertainty -$side $value -from [get_clocks $root] -to [get_clocks $clock]
    }
    # Pass the timer's constraint commands plain values, because its exception commands read their own call as a
    # list and stop at an inline expression.
    set hold_cycles [expr {$ratio - 1}]
    if {$ratio > 1} {
      set_multicycle_path -setup -end $ratio -from [get_clocks $clock] -to [get_clocks $root]
      set_multicycle_path -hold -end $hold_cycles -from [get_clocks $clock] -to [get_clocks $root]
      set_multicycle_path -setup -start $ratio -from [get_clocks $root] -to [get_clocks $clock]
      set_multicycle_path -hold -start $hold_cycles -from [get_clocks $root] -to [get_clocks $clock]
    }
    lappend virtual "$clock every $ratio of $root"
  }
  if {[llength $virtual]} {
    puts "views: $mode $corner virtual clock [join $virtual {, }]"
  }

  # Budgets from the constraints view, counted from the clock arrival at the reference register
  set budgets [dict create]
  dict for {port fields} [dict get $constraints delays] {
    set group [group_of $port [dict get $fields direction] $mode]
    if {$group eq ""} {
      miss "$mode constraints time $port, which no interface budget covers"
      continue
    }
    lassign $group name share
    set clock [dict get $fields clock]
    set expected [expr {$share * [clock_period $constraints $clock]}]
    if {![dict exists $fields max] || ![dict exists $fields min]} {
      miss "$mode constraints give $port no min and max delay"
      continue
    }
    set max [dict get $fields max]
    set min [dict get $fields min]
    if {abs($max - $expected) > 0.5 || $min != 0} {
      miss [format "%s constraints give %s %.1f to %.1f ps, not 0 to %.1f ps" $mode $port $min $max $expected]
    }
    set reference [dict get $fields reference]
    if {![dict exists $arrivals $reference]} {
      fail "no arrival was measured at $reference"
    }
    lassign [dict get $arrivals $reference] early late
    if {[dict get $fields direction] eq "input"} {
      set latest [expr {$late + $max}]
      set earliest [expr {$early + $min}]
      set_input_delay -clock $clock -max $latest [get_ports $port]
      set_input_delay -clock $clock -min $earliest [get_ports $port]
      set_driving_cell -lib_cell [lindex $::input_driver 0] -pin [lindex $::input_driver 1] [get_ports $port]
    } else {
      set required [expr {$max - $early}]
      set held [expr {$min - $late}]
      set_output_delay -clock $clock -max $required [get_ports $port]
      set_output_delay -clock $clock -min $held [get_ports $port]
      set_load $::output_load [get_ports $port]
    }
    dict set budgets $port [list $name $clock $max [dict get $fields direction]]
  }

  # Slack and arcs of every budgeted port
  set results [dict create]
  set held {}
  dict for {port fields} $budgets {
    lassign $fields name clock budget direction
    lassign [clock_root $constraints $clock] root
    set clock_pin [get_pins u_cal/[lindex [dict get $constraints clocks $root] 1]]
    if {$direction eq "input"} {
      set object [get_pins u_cal/$port]
      set arcs [list [arc_values $clock_pin $object setup] [arc_values $clock_pin $object hold]]
    } else {
      set object [get_ports $port]
      set arcs [list [arc_values $clock_pin [get_pins u_cal/$port] "Clk to Q"] {}]
    }
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    if {![finite $setup] || ![finite $hold]} {
      if {$direction eq "input" && [regexp $::unread_inputs $port]} {
        continue
      }
      if {$direction eq "input" && [dict exists $constraints constants $port]} {
        lappend held "$port=[dict get $constraints constants $port]"
        continue
      }
      miss "$mode $corner model times no path at $port"
      continue
    }
    dict lappend results $name [list $port $budget $setup $hold {*}$arcs]
  }

  # Report each group and every miss
  set worst_setup {}
  set worst_hold {}
  set ports 0
  foreach {name direction patterns share} $::port_groups {
    if {![dict exists $results $name]} {
      continue
    }
    set entries [dict get $results $name]
    incr ports [llength $entries]
    lassign [lindex [lsort -real -index 2 $entries] 0] setup_port budget worst_setup_slack
    lassign [lindex [lsort -real -index 3 $entries] 0] hold_port - - worst_hold_slack
    set first [concat {*}[lmap entry $entries {lindex $entry 4}]]
    set second [concat {*}[lmap entry $entries {lindex $entry 5}]]
    if {$direction eq "input"} {
      set arcs [format "setup arc up to %.1f ps, hold arc up to %.1f ps" \
        [tcl::mathfunc::max {*}$first] [tcl::mathfunc::max {*}$second]]
      set verb accepts
    } else {
      set arcs [format "clock to output %.1f to %.1f ps" [tcl::mathfunc::min {*}$first] [tcl::mathfunc::max {*}$first]]
      set verb leaves
    }
    puts [format "views: %s %s %-15s %3d ports, budget %6.1f ps, %s %6.1f ps (%s), hold margin %+6.1f ps (%s), %s" \
      $mode $corner $name [llength $entries] $budget $verb [expr {$budget + $worst_setup_slack}] $setup_port \
      $worst_hold_slack $hold_port $arcs]
    foreach entry $entries {
      lassign $entry port budget setup hold
      if {$setup < 0} {
        miss [format "%s %s %s %s %.1f ps of a %.1f ps budget (setup slack %.1f ps)" \
          $mode $corner $port $verb [expr {$budget + $setup}] $budget $setup]
      }
      if {$hold < 0} {
        miss [format "%s %s %s misses hold by %.1f ps" $mode $corner $port [expr {-$hold}]]
      }
    }
    if {$worst_setup eq "" || $worst_setup_slack < [lindex $worst_setup 0]} {
      set worst_setup [list $worst_setup_slack $setup_port]
    }
    if {$worst_hold eq "" || $worst_hold_slack < [lindex $worst_hold 0]} {
      set worst_hold [list $worst_hold_slack $hold_port]
    }
  }
  if {$ports == 0} {
    fail "$mode $corner: no budgeted port was timed"
  }
  if {[llength $held] > 0} {
    puts "views: $mode $corner held constant by the mode, so not timed: [join $held {, }]"
  }
  puts [format "views: %s %s summary, %d ports timed, worst setup slack %+.1f ps (%s), worst hold slack %+.1f ps (%s), %d misses" \
    $mode $corner $ports {*}$worst_setup {*}$worst_hold $::misses]

  # Keep the worst paths for the record
  report_checks -path_delay min_max -group_path_count 4 -format full_clock_expanded \
    > [file join $work paths_${mode}_$corner.txt]
}

# Copy of the views with two arcs lengthened: a clock-to-output at the slow corner and an input hold at the fast one
proc lengthen {text pin role delta} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    fail "no pin $pin to damage"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set bus [string first "\n    bus(" $text [expr {$start + 1}]]
  if {$end < 0 || ($bus >= 0 && $bus < $end)} {
    set end $bus
  }
  set block [string range $text $start [expr {$end - 1}]]
  set changed 0
  set pieces [split [string map [list "timing() \{" \x01] $block] \x01]
  set kept [list [lindex $pieces 0]]
  foreach piece [lrange $pieces 1 end] {
    if {[string match "*timing_type : $role;*" $piece]} {
      set out ""
      set at 0
      set tables {(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)\s*\{\s*values\(([^;]*)\);}
      foreach {whole values} [regexp -all -inline -indices $tables $piece] {
        lassign $values from to
        append out [string range $piece $at [expr {$from - 1}]]
        append out [regsub -all -- {-?[0-9]+(?:\.[0-9]+)?} [string range $piece $from $to] "\[format %.2f \[expr {&+$delta}\]\]"]
        set at [expr {$to + 1}]
        incr changed
      }
      append out [string range $piece $at end]
      set piece [subst -nobackslashes -novariables $out]
    }
    lappend kept $piece
  }
  if {$changed == 0} {
    fail "pin $pin has no $role arc to damage"
  }
  puts "views: damage lengthens $changed tables of the $role arcs of $pin by $delta ps"
  set block [join $kept "timing() \{"]
  return [string replace $text $start [expr {$end - 1}] $block]
}

proc damage_views {} {
  set source [need VIEWS_DIR]
  set target [need VIEWS_DAMAGED]
  file delete -force $target
  file mkdir $target
  foreach path [glob -directory $source $::design*] {
    file copy $path $target
  }
  foreach {mode corner pin role delta} {
    func_A slow coef_data[0] rising_edge 400
    func_B fast fe_valid[3] hold_rising 400
  } {
    set path [file join $target ${::design}_${mode}_$corner.lib]
    set file [open $path r]
    set text [read $file]
    close $file
    set text [lengthen $text $pin $role $delta]
    set file [open $path w]
    puts -nonewline $file $text
    close $file
  }
}

# Run one session of the timer and pass on its progress
proc run_session {session mode corner} {
  set ::env(VIEW_SESSION) $session
  set ::env(VIEW_MODE) $mode
  set ::env(VIEW_CORNER) $corner
  set log [file join $::env(VIEWS_WORK) [join [concat $session $mode $corner] _].log]
  set output [open $log w]
  set channel [open "|[need VIEWS_OPENROAD] [list [info script]] 2>@1" r]
  set done 0
  set found 0
  while {[gets $channel line] >= 0} {
    puts $output $line
    if {([regexp {^(views|MISS|FAIL):} $line] && $line ne "views: session done") || [regexp {^\[?(ERROR|Error)} $line]} {
      puts $line
      flush stdout
    }
    if {[string match "MISS:*" $line]} {
      incr found
    }
    if {$line eq "views: session done"} {
      set done 1
    }
  }
  set status [catch {close $channel}]
  close $output
  if {$status || !$done} {
    puts "views: $session $mode $corner did not finish, see $log"
    return -1
  }
  return $found
}

proc drive {} {
  set work [need VIEWS_WORK]
  file mkdir $work
  need VIEWS_OPENROAD
  puts "views: reading [need VIEWS_DIR] with the layout views in [need LAYOUT_VIEWS]"
  set passed 0
  set failed 0
  set broken 0
  set found [run_session abstract {} {}]
  if {$found < 0} {
    incr broken
  } elseif {$found > 0} {
    incr failed
  } else {
    incr passed
  }
  foreach mode $::modes {
    foreach corner $::corners {
      set found [run_session arrival $mode $corner]
      if {$found == 0} {
        set found [run_session model $mode $corner]
      }
      if {$found < 0} {
        incr broken
      } elseif {$found > 0} {
        incr failed
      } else {
        incr passed
      }
    }
  }
  puts "views: $passed passed, [expr {$failed + $broken}] failed"
  exit [expr {$broken ? 2 : ($failed ? 1 : 0)}]
}

set misses 0
set session [expr {[info exists ::env(VIEW_SESSION)] ? $::env(VIEW_SESSION) : "drive"}]
set status [catch {
  switch -- $session {
    drive    { drive }
    damage   { damage_views }
    abstract { check_abstract }
    arrival  { measure_arrivals }
    model    { check_model }
    default  { fail "unknown session $session" }
  }
} message]
if {$status == 1} {
  puts $::errorInfo
  fail "$session session stopped: $message"
}
puts "views: session done"
