# SLVT share of the standard cells
set db_file build/granville_trq/final.odb
if {[info exists ::env(FINAL_DB)]} {
  set db_file $::env(FINAL_DB)
}
set limit_pct 28.0

if {![file readable $db_file]} {
  puts "FAIL slvt_share: $db_file not found"
  exit 1
}
puts "slvt_share: reading $db_file"
read_db $db_file
set block [ord::get_db_block]

# Count standard cells by threshold voltage, leaving out macros, taps, fill and decap
set counts [dict create R 0 L 0 SL 0 other 0]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
    dict set others $name 1
  }
}
set total 0
dict for {flavor count} $counts {
  incr total $count
}
if {$total == 0} {
  puts "FAIL slvt_share: no standard cells in $db_file"
  exit 1
}

# Print the mix
dict for {flavor count} $counts {
  puts [format "slvt_share: %-5s %7d cells %6.2f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
if {[dict size $others] > 0} {
  puts "slvt_share: masters of no known flavor: [lsort [dict keys $others]]"
}

set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt_pct <= $limit_pct} {
  puts [format "PASS slvt_share: %.2f%% SLVT of %d cells (limit %.0f%%)" $slvt_pct $total $limit_pct]
} else {
  puts [format "FAIL slvt_share: %.2f%% SLVT of %d cells (limit %.0f%%)" $slvt_pct $total $limit_pct]
  exit 1
}
