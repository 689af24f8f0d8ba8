# Scan connection hold

# Scan connections at the fast corner: each SI pin fed by a flop or lockup latch, with its worst hold slack in ps
proc scan_hops {} {
  set pins {}
  foreach pin [get_pins -hierarchical */SI] {
    if {![string match ${::spare_prefix}_* [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  set hops [dict create]
  foreach path [sta::find_timing_paths -path_delay min -to $pins -corner fast -group_path_count 100000 \
                  -endpoint_path_count 1] {
    if {[string first / [get_full_name [get_property $path startpoint]]] < 0} {
      continue
    }
    set pin [$path pin]
    set name [get_full_name $pin]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $hops $name] || $slack < [lindex [dict get $hops $name] 0]} {
      dict set hops $name [list $slack $pin]
    }
  }
  return $hops
}

# Count the connections under the target and find the worst
proc report_scan_hops {hops target label} {
  set short 0
  set worst 1e9
  dict for {name entry} $hops {
    set slack [lindex $entry 0]
    incr short [expr {$slack < $target}]
    set worst [expr {min($worst, $slack)}]
  }
  puts [format "flow: scan hold %s, %d connections at the fast corner, %d under %.1f ps, worst %+.1f ps" $label \
    [dict size $hops] $short $target $worst]
  return $short
}

# Put delay cells in front of every SI pin under the target, next to its flop, enough to cover the shortfall
proc pad_scan_hops {hops target prefix} {
  set block [ord::get_db_block]
  set padded 0
  set added 0
  dict for {name entry} $hops {
    lassign $entry slack pin
    if {$slack >= $target} {
      continue
    }
    set flop [$block findInst [get_full_name [$pin instance]]]
    lassign [[$flop findITerm SI] getAvgXY] found x y
    set shortfall [expr {$target - $slack}]
    while {$shortfall > 0} {
      foreach {cell gain} $::scan_hold_cell_gains {
        if {$gain >= $shortfall} {
          break
        }
      }
      incr added
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [microns $x] [microns $y]] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_${added}_net
      set shortfall [expr {$shortfall - $gain}]
    }
    incr padded
  }
  if {$added > 0} {
    set_dont_touch [get_cells ${prefix}_*]
  }
  puts "flow: scan hold $prefix, $added delay cells on $padded connections"
  return $added
}
