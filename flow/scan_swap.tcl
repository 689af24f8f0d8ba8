# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Flops with an asynchronous reset (clock muxes, divider, reset synchronizers) have no scan twin and stay.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} $master_name -> size vt]} {
    return "SDFHx${size}_ASAP7_75t_$vt"
  }
  if {[regexp {^DFFLQNx([0-9]+)_ASAP7_75t_(.*)$} $master_name -> size vt]} {
    return "SDFLx${size}_ASAP7_75t_$vt"
  }
  return ""
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    lappend kept "[$inst getName] [$master getName]"
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: no master $twin_name"
  }

  # Make the twin under the old name, then move every connection across
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "flow: scan swap made $swapped scan flops, kept [llength $kept] flops off the chains"
set listing [open [file join $::env(STAGE_DIR) scan_excluded.txt] w]
puts $listing [join [lsort $kept] \n]
close $listing
