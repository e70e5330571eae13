# Granville-TRQ ECO fix: one pass of the router's checker and of a route
# of one net of each marker, in a session of its own
#
# The ECO's checker passes (flow/eco_drc.tcl) route every net that a marker
# names again, from the third pass the held neighbour too. In run r21 that
# moved the markers outward from net to net and left two corner-spacing
# markers on M3 after five passes: a 2-pin hold buffer's net shorted the
# held net _000914_, then, routed with it, _002019_; _002019_ (10 pins),
# routed in its turn, made a corner-spacing marker with _000611_, and the
# 10-pin net _070848_, routed for a marker beside net6352, made two new
# ones 31 um apart along its path. The router does not keep its wires to
# the corner rule against the held nets' special wires (run r15), so every
# wire that it draws again can make such a marker somewhere on its path,
# and a net of many pins has a long path.
#
# So this stage routes, for a marker that is not a short, only the net of
# fewer pins of the two (the other is held), around an obstruction 50 nm
# beyond the marker's box on its layer. A short keeps both nets, since the
# ECO's checker passes saw a short stay twice with only one of its nets
# routed (run r20).
#
# The first pass checks around every net that the ECO changed. A later pass
# checks around the nets that the pass before it routed: only their shapes
# changed, so a marker that is new or gone has one of its shapes on them.
#
# Runs in a work folder (OUT_DIR) holding a copy of the ECO stage's
# 8_eco.odb, 8_eco.spef and 8_eco_changed.txt, and writes them there.
# ECO_PASS is this pass's number, from 1; ECO_FIX_PASSES the number of
# passes that may route. Writes $out_dir/8_eco_drc_status.txt:
#   clean   no marker on the checked nets' shapes
#   open    markers remain and ECO_PASS is past ECO_FIX_PASSES
#   routed  nets were routed again, the database saved and extracted; the
#           next pass checks them
source flow/corners.tcl
source flow/eco_swap.tcl
source flow/eco_route.tcl

set pass $::env(ECO_PASS)
set status_file $out_dir/8_eco_drc_status.txt
set routed_file $out_dir/8_eco_fix_routed.txt
file delete $status_file
load_routing_stage $out_dir/8_eco.odb
set block [ord::get_db_block]

proc read_net_list {path} {
  set nets [dict create]
  set file [open $path]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      stop "eco_fix: net $name of $path not found"
    }
    dict set nets $name $net
  }
  close $file
  return $nets
}

proc write_status {status} {
  set file [open $::status_file w]
  puts $file $status
  close $file
}

if {$pass == 1} {
  set checked [read_net_list $out_dir/8_eco_changed.txt]
} else {
  set checked [read_net_list $routed_file]
}
if {[dict size $checked] == 0} {
  stop "eco_fix: no net to check in pass $pass"
}

set report $report_dir/eco_fix_check_pass$pass.rpt
set marked [eco_check_drc_saved $checked $report]
if {[dict size $marked] == 0} {
  puts "eco_fix: pass $pass, no marker on the checked nets' shapes"
  write_status clean
  exit
}

# Read back each counted marker's kind and nets from the report, by the
# checker's rule: a marker counts where one of its nets is a checked net.
set file [open $report]
set text [read $file]
close $file
set to_route [dict create]
set boxes {}
set found 0
foreach chunk [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  set kind [string trim [lindex [split $chunk "\n"] 0]]
  if {![regexp -line {^\s*srcs:(.*)$} $chunk -> names]} {
    stop "eco_fix: a checker marker without sources: $chunk"
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $chunk -> bx0 by0 bx1 by1 blayer]} {
    stop "eco_fix: a checker marker without a box: $chunk"
  }
  set box [list $blayer $bx0 $by0 $bx1 $by1]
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
  if {!$ours} {
    continue
  }
  incr found
  if {[dict size $nets] == 0} {
    stop "eco_fix: a counted marker names no signal net: $chunk"
  }
  if {$kind eq "Short" || [dict size $nets] == 1} {
    set chosen [dict keys $nets]
  } else {
    # The net of fewest pins, and of the two the first name on a tie
    set chosen {}
    set least 0
    foreach name [lsort [dict keys $nets]] {
      set pins [eco_pin_count [dict get $nets $name]]
      if {$chosen eq {} || $pins < $least} {
        set chosen [list $name]
        set least $pins
      }
    }
  }
  set described {}
  foreach name [lsort [dict keys $nets]] {
    lappend described "$name ([eco_pin_count [dict get $nets $name]] pins)"
  }
  puts "eco_fix: pass $pass, $kind on $blayer at ($bx0, $by0) between [join $described {, }]; routed again: $chosen"
  foreach name $chosen {
    dict set to_route $name [dict get $nets $name]
  }
  lappend boxes $box
}
if {$found != [llength $::eco_marker_boxes]} {
  stop "eco_fix: $found of [llength $::eco_marker_boxes] counted markers found in $report"
}
if {$pass > $::env(ECO_FIX_PASSES)} {
  puts "eco_fix: open: [llength $boxes] markers on the checked nets' shapes remain after [expr {$pass - 1}] passes ($report)"
  write_status open
  exit
}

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
    stop "eco_fix: marker layer $layer_name not found"
  }
  lappend obstructions [odb::dbObstruction_create $block $layer \
    [dbu [expr {$x0 - $margin}]] [dbu [expr {$y0 - $margin}]] \
    [dbu [expr {$x1 + $margin}]] [dbu [expr {$y1 + $margin}]]]
}
puts "eco_fix: pass $pass, [dict size $to_route] nets routed again around [llength $obstructions] obstructions: [dict keys $to_route]"
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
# As in the ECO's passes: the access points of the earlier route go first
# (signal 11 in dbITerm::setAccessPoint otherwise).
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
if {[catch {detailed_route -output_drc $report_dir/eco_fix_drc_pass$pass.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)} message]} {
  stop "detailed route of the marked nets failed: $message"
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
foreach name [dict keys $to_route] {
  puts $file $name
}
close $file
eco_extract_and_report eco_fix_pass$pass
puts [format "eco_fix: pass %d; setup %.1f ps at SS, hold %.1f ps at FF, %d pins over their slew limit, %d register clock pins over %s ps at SS" \
  $pass [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ff -min] \
  [sta::max_slew_violation_count] [llength [eco_slow_clock_pins]] $::env(ECO_CLOCK_SLEW_PS)]
write_status routed
