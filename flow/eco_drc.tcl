# Granville-TRQ ECO: one pass of the router's checker around the changed
# nets, and of a route of the marked changed nets, in a session of its own
#
# The detailed router does not apply the corner-to-corner rule (M3, 20 nm)
# between its wires and special wires, and the ECO holds every net that it
# did not change as special wires (flow/eco_route.tcl). In run r15 that left
# three M3.S.6 markers between a rerouted clock leaf and held nets. The
# router's checker, on a saved copy in a session of its own
# (flow/eco_check_drc.tcl, in tiles when run through
# flow/eco_function_pass.tcl, as make runs it), finds such markers. Each changed net named in
# one is routed again here, with every other net held and an obstruction
# 50 nm around the marker's box on its layer. Every pass is a session of its
# own: within one session the router keeps the design of its first call
# (run r15: a second route in the ECO's session drew a wire on a held net,
# and held nets routed again stopped on DRT-0218).
#
# Reads $out_dir/8_eco.odb and the changed nets in $out_dir/8_eco_changed.txt.
# ECO_PASS is this pass's number, from 2. Writes $out_dir/8_eco_drc_status.txt:
#   clean   no marker on a changed net's shapes
#   open    markers remain and ECO_PASS is past ECO_DRC_PASSES
#   routed  the marked changed nets were routed again, the database saved
#           and extracted; the next pass checks them
source flow/corners.tcl
source flow/eco_swap.tcl
source flow/eco_route.tcl

set pass $::env(ECO_PASS)
set status_file $out_dir/8_eco_drc_status.txt
file delete $status_file
load_routing_stage $out_dir/8_eco.odb
set block [ord::get_db_block]

set changed [dict create]
set file [open $out_dir/8_eco_changed.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "eco_drc: changed net $name not found"
  }
  dict set changed $name $net
}
close $file
if {[dict size $changed] == 0} {
  stop "eco_drc: no changed net listed in $out_dir/8_eco_changed.txt"
}

proc write_status {status} {
  set file [open $::status_file w]
  puts $file $status
  close $file
}

set report $report_dir/eco_check_drc_pass$pass.rpt
set marked [eco_check_drc_saved $changed $report]
if {[dict size $marked] == 0} {
  puts "eco: pass $pass, no marker on the changed nets' shapes"
  write_status clean
  exit
}
set to_route [dict create]
set neighbours [dict create]
dict for {name net} $marked {
  if {[dict exists $changed $name]} {
    dict set to_route $name $net
  } else {
    dict set neighbours $name $net
  }
}
if {$pass > $::env(ECO_DRC_PASSES) || [dict size $to_route] == 0} {
  puts "eco: open: [llength $::eco_marker_boxes] markers on the changed nets' shapes remain after [expr {$pass - 1}] passes ($report); the DRC draws judge them"
  write_status open
  exit
}

# A changed net that is marked again after a pass of its own is routed
# together with the held nets that its markers name. Held as special wires,
# they cannot make room: in run r20 the ECO's clock net eco_clock_net6297
# was left shorted on M2 to the held net _032383_ beside a sink's pin after
# the second pass and again after the third, which routed it alone around
# the marker. The neighbours join the changed nets from then on, so the
# following checks count their shapes too. (A wider choice, every net with
# a pin on a cell within 1 um of a marker, grew from 38 to 115 nets in
# three passes on run r20's database, each pass leaving a corner-spacing
# marker between a rerouted net and a held one.)
if {$pass >= 3 && [dict size $neighbours] > 0} {
  set file [open $out_dir/8_eco_changed.txt a]
  dict for {name net} $neighbours {
    dict set to_route $name $net
    puts $file $name
  }
  close $file
  puts "eco: pass $pass, [dict size $neighbours] held nets named with the changed nets join them: [dict keys $neighbours]"
}

set boxes $::eco_marker_boxes
set wire_sizes [eco_wire_sizes]
remove_fillers
dict for {name net} $to_route {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held [eco_hold_nets to_route]
set margin 0.05
set obstructions {}
foreach box $boxes {
  lassign $box layer_name x0 y0 x1 y1
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    stop "eco_drc: marker layer $layer_name not found"
  }
  lappend obstructions [odb::dbObstruction_create $block $layer \
    [dbu [expr {$x0 - $margin}]] [dbu [expr {$y0 - $margin}]] \
    [dbu [expr {$x1 + $margin}]] [dbu [expr {$y1 + $margin}]]]
}
puts "eco: pass $pass, [dict size $to_route] nets routed again around [llength $obstructions] obstructions: [dict keys $to_route]"
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
# The nets keep the guides of the ECO's global route. The access points of
# the earlier route are removed first, as in the ECO (signal 11 in
# dbITerm::setAccessPoint otherwise).
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
if {[catch {detailed_route -output_drc $report_dir/eco_drc_pass$pass.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)} message]} {
  stop "detailed route of the marked changed nets failed: $message"
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
eco_release_nets $held
eco_check_wires $wire_sizes $to_route
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
save_stage 8_eco
eco_extract_and_report eco_pass$pass
puts [format "eco: pass %d; setup %.1f ps at SS, hold %.1f ps at FF, %d pins over their slew limit, %d register clock pins over %s ps at SS" \
  $pass [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ff -min] \
  [sta::max_slew_violation_count] [llength [eco_slow_clock_pins]] $::env(ECO_CLOCK_SLEW_PS)]
write_status routed
