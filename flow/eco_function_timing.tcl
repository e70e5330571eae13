# Granville-TRQ release 1.2 timing ECO
#
# Runs release 1.1's timing ECO (flow/eco.tcl) on the netlist change's
# database with every cell of release 1.1 kept on its site. Its setup and
# slew repair may resize a start cell, which its legalization would then
# move. Here a resized start cell keeps its site where the new footprint
# covers no other cell, and gets its old master back where it would.

# Whether a cell's footprint covers another cell
proc footprint_overlaps {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      return 1
    }
  }
  return 0
}

# Lock every start cell before the legalization
rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
  set db [ord::get_db]
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $::eco_before $name]} continue
    set master [[$inst getMaster] getName]
    set old [dict get $::eco_before $name]
    if {$master ne $old && [footprint_overlaps $inst]} {
      $inst swapMaster [$db findMaster $old]
      puts "eco_function_timing: $name keeps $old, since $master would cover a neighbour"
    } elseif {$master ne $old} {
      puts "eco_function_timing: $name resized in place from $old to $master"
    }
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
  flow_detailed_placement {*}$args
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
}

source flow/eco.tcl
