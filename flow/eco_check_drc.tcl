# Granville-TRQ ECO: the router's checker around the changed nets, on a
# saved database in a session of its own
#
# In the ECO's own session, after its detailed route, drt::check_drc found
# no marker where a fresh session on the same database found three (run
# r15, sixth ECO), so the check runs here on a saved copy.
source flow/common.tcl
source flow/eco_route.tcl
read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]
set nets [dict create]
set file [open $::env(ECO_CHECK_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "eco_check_drc: net $name not found"
  }
  dict set nets $name $net
}
close $file
set marked [eco_check_drc $nets $::env(ECO_CHECK_REPORT)]
set file [open $::env(ECO_CHECK_MARKED) w]
foreach name [dict keys $marked] {
  puts $file "net $name"
}
foreach box $::eco_marker_boxes {
  puts $file "box $box"
}
close $file
