# Granville-TRQ: every net of each marker the ECO fix left open
#
# The last stage of release 1.2's ECO fix (flow/eco_function.mk) and, since
# run r26, of release 1.1's (flow/backend.mk), both through
# flow/eco_function_pass.tcl with its tiled checker.
#
# The ECO fix routes only the net of fewer pins of a marker that is not a
# short, and in run r24 it routed the 2-pin net _064818_ three times around
# the same corner-spacing marker with the 11-pin _064808_. Here every signal
# net of each open marker is routed again, together with the nets of the
# rounds before, with every other net held and a 50 nm obstruction on each
# marker of this round and of the rounds before, and the routed nets are
# checked again. The router keeps the
# corner rule between nets that it routes together, but not against held
# nets, so the set grows until no marker touches it. Each round is a
# session of its own (ECO_LAST_ROUND), in the ECO fix's folder, through
# flow/eco_function_pass.tcl. Writes 8_eco_drc_status.txt: clean or open.
source flow/corners.tcl
source flow/eco_swap.tcl
source flow/eco_route.tcl

set status_file $out_dir/8_eco_drc_status.txt
set round $::env(ECO_LAST_ROUND)
set report $::env(ECO_LAST_REPORT)
set routed_file $out_dir/8_eco_last_routed.txt
load_routing_stage $out_dir/8_eco.odb
set block [ord::get_db_block]

proc write_status {status} {
  set file [open $::status_file w]
  puts $file $status
  close $file
}

# Read the open markers' nets and boxes from the fix's last check
set checked [dict create]
set file [open [expr {$round == 1 ? "$out_dir/8_eco_fix_routed.txt" : $routed_file}]]
foreach name [split [string trim [read $file]] "\n"] {
  dict set checked $name 1
}
close $file
set file [open $report]
set text [read $file]
close $file
set to_route [dict create]
set boxes {}
foreach chunk [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  if {![regexp -line {^\s*srcs:(.*)$} $chunk -> names]} {
    stop "eco_last: a checker marker without sources: $chunk"
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $chunk -> bx0 by0 bx1 by1 blayer]} {
    stop "eco_last: a checker marker without a box: $chunk"
  }
  set nets [dict create]
  set ours 0
  foreach src [regexp -all -inline {\S+} $names] {
    if {[regexp {^net:(.*)$} $src -> name]} {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
        if {[dict exists $checked $name]} {
          set ours 1
        }
      }
    }
  }
  if {!$ours} continue
  set to_route [dict merge $to_route $nets]
  lappend boxes [list $blayer $bx0 $by0 $bx1 $by1]
  puts "eco_last: [string trim [lindex [split $chunk "\n"] 0]] on $blayer at ($bx0, $by0); routed again: [lsort [dict keys $nets]]"
}
if {[dict size $to_route] == 0} {
  stop "eco_last: no open marker on a checked net in $report"
}
# Later rounds route the nets of the rounds before and keep their markers'
# obstructions, so that a round cannot draw an earlier round's marker again
# (in run r24, round 1 moved the marker to a held neighbour, and round 2
# routed round 1's nets with only its own marker obstructed).
set boxes_file $out_dir/8_eco_last_boxes.txt
if {$round > 1} {
  dict for {name value} $checked {
    dict set to_route $name [$block findNet $name]
  }
  set file [open $boxes_file]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[lsearch -exact $boxes $line] < 0} {
      lappend boxes $line
    }
  }
  close $file
}
set file [open $boxes_file w]
foreach box $boxes {
  puts $file $box
}
close $file
puts "eco_last: round $round, [dict size $to_route] nets around [llength $boxes] marker boxes"

# Route the marked nets alone around their markers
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
  lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [dbu [expr {$x0 - $margin}]] [dbu [expr {$y0 - $margin}]] \
    [dbu [expr {$x1 + $margin}]] [dbu [expr {$y1 + $margin}]]]
}
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
if {[catch {detailed_route -output_drc $report_dir/eco_last_drc_round$round.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)} message]} {
  stop "eco_last: detailed route of the marked nets failed: $message"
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
set file [open $routed_file w]
foreach name [lsort [dict keys $to_route]] {
  puts $file $name
}
close $file

# Check the routed nets again
set marked [eco_check_drc_saved $to_route $report_dir/eco_last_check_round$round.rpt]
eco_extract_and_report eco_last
puts [format "eco_last: round %d, %d nets routed again; setup %.1f ps at SS, hold %.1f ps at FF" \
  $round [dict size $to_route] [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ff -min]]
if {[dict size $marked] == 0} {
  puts "eco_last: no marker on the routed nets' shapes"
  write_status clean
} else {
  puts "eco_last: round $round, markers remain on [lsort [dict keys $marked]] ($report_dir/eco_last_check_round$round.rpt)"
  write_status open
}
