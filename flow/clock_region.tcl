# Clock controller region

# The muxes, the test muxes, the divider and the root gates are held in a region at the south centre, beside the
# clock pins, so that the way from each clock pin to the root gates carries no long wire.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set half_width [dbu [expr {$clock_region_width / 2}]]
set region [odb::dbRegion_create $block clock_control]
odb::dbBox_create $region [expr {$middle - $half_width}] [$core yMin] \
  [expr {$middle + $half_width}] [expr {[$core yMin] + [dbu $clock_region_height]}]
set group [odb::dbGroup_create $region clock_control]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set outside 0
  foreach pattern $clock_region_outside {
    if {[string match $pattern $name]} {
      set outside 1
    }
  }
  if {[string match $clock_region_cells $name] && !$outside && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr members
  }
}
puts "flow: clock control region holds $members cells"

# The registers and gates clocked straight from the always-on core branch and the sample root stand in the region
# too, so that those trees, which run between rounds, stay short.
foreach root $clock_region_roots {
  set output ""
  foreach iterm [[$block findInst $root] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set added 0
  foreach load [$output getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  puts "flow: $added sinks of [$output getName] from $root join the clock control region"
}

