# Utilization of the core
set db_file build/granville_trq/final.odb
if {[info exists ::env(FINAL_DB)]} {
  set db_file $::env(FINAL_DB)
}
set frozen_pct 56.0

if {![file readable $db_file]} {
  puts "FAIL utilization: $db_file not found"
  exit 1
}
puts "utilization: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "FAIL utilization: $db_file has no core area"
  exit 1
}

# Add up cells, taps and macros, leaving out fill and decap
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
  }
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]

puts [format "utilization: core %.2f x %.2f um, %.1f um2" [expr {double([$core dx]) / $dbu}] \
  [expr {double([$core dy]) / $dbu}] $core_area]
dict for {kind area} $areas {
  puts [format "utilization: %-6s %9.1f um2 %6.2f%%" $kind $area [expr {100.0 * $area / $core_area}]]
}
if {$unplaced > 0} {
  puts "FAIL utilization: $unplaced instances are not placed"
  exit 1
}
puts [format "PASS utilization: %.2f%% of the core, %+.2f points from the %.0f%% frozen at the floorplan" \
  $utilization [expr {$utilization - $frozen_pct}] $frozen_pct]
