# Granville-TRQ timing ECO on the routed database
#
# Reads the routed database with its extracted parasitics at both corners.
# Where setup at SS, hold at FF, every slew limit and the register clock-pin
# slew are met, the database passes on unchanged. Otherwise the ECO works in
# rounds. Each round first swaps the threshold voltage of cells on the
# failing paths (flow/eco_swap.tcl): a swap keeps every pin shape, so no
# cell moves and no wire changes. Only what the swaps leave is repaired with
# new cells: existing cells are locked, the repair adds or resizes cells,
# only those are legalized, and the nets whose pins changed are routed again
# while every other net is held as it is (flow/eco_route.tcl). The round
# then extracts, and the next round starts from those parasitics, since new
# clock buffers change what the estimate before the route showed (run r15:
# hold +2.3 ps estimated, -3.4 ps extracted). ECO_ROUNDS bounds the rounds.
#
# Each round is a session of its own: ECO_ROUND names it, and make runs the
# sessions in turn while this script leaves the status `next` in
# 8_eco_status.txt. A round after a routed round reads that round's
# database (8_eco_round.odb) and extraction (8_eco.spef), the nets changed
# so far (8_eco_changed.txt) and every net's wire size at the start
# (8_eco_start_wires.txt). In one session, the global and detailed routers
# keep the state of the round before: the hold repair of a second round
# crashed in the global router's update of dirty nets (signal 11 in
# GlobalRouter::addDirtyNet, runs r15 and r27), and the detailed router keeps
# its design from its first route (flow/eco_drc.tcl).
source flow/corners.tcl
source flow/eco_swap.tcl
source flow/eco_route.tcl

# Open a round that adds cells: note every cell and its master, to find
# what the repair touched, take the fillers out and lock every placed cell.
# The incremental global router is not started: it removes the wires of the
# nets of every cell swapped while it runs (run r15). The repair estimates
# the nets that it changes from their placement; every other net keeps its
# extracted parasitics. repair_timing itself sets the source to the
# detailed routes whenever every net has a wire (design_is_routed), as
# before a round whose first repair is the hold repair, and that source
# starts the incremental global router, whose update of dirty nets crashed
# (signal 11 in GlobalRouter::addDirtyNet, runs r15 and r27). The ECO's
# repairs therefore run through eco_repair_timing, which keeps the source.
proc eco_open_cell_round {} {
  est::set_parasitics_src placement
  set block [ord::get_db_block]
  set ::eco_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  set ::eco_locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
}

# Setup at SS, hold at FF, pins over their slew limit or the flow's slew
# target and register clock pins over ECO_CLOCK_SLEW_PS at SS, in the
# variables of the caller
proc eco_figures {} {
  uplevel 1 {
    set setup [sta::worst_slack -scene ss -max]
    set hold [sta::worst_slack -scene ff -min]
    set slew_pins [sta::max_slew_violation_count]
    set slow_clock_pins [llength [eco_slow_clock_pins]]
  }
}

# repair_timing with the parasitics source of eco_open_cell_round: while it
# runs, design_is_routed answers 0, so that repair_timing leaves the source
# as it is
proc eco_repair_timing {args} {
  est::set_parasitics_src placement
  rename design_is_routed eco_design_is_routed
  proc design_is_routed {args} { return 0 }
  set failed [catch {repair_timing {*}$args} message]
  rename design_is_routed {}
  rename eco_design_is_routed design_is_routed
  if {$failed} {
    error $message
  }
  return $message
}

# The changed nets and the status for make, at the end of a session
proc eco_write_changed {changed} {
  set file [open $::out_dir/8_eco_changed.txt w]
  foreach name [dict keys $changed] {
    puts $file $name
  }
  close $file
}
proc eco_write_status {status} {
  set file [open $::out_dir/8_eco_status.txt w]
  puts $file $status
  close $file
}

proc eco_met {setup hold slew_pins slow_clock_pins} {
  return [expr {$setup >= 0 && $hold >= $::env(ECO_SWAP_HOLD_MARGIN_PS) && $slew_pins == 0 && $slow_clock_pins == 0}]
}

set round $::env(ECO_ROUND)
if {$round == 1} {
  set start_odb $out_dir/8_route.odb
  set start_spef $out_dir/8_route.spef
} else {
  set start_odb $out_dir/8_eco_round.odb
  set start_spef $out_dir/8_eco.spef
}
load_routing_stage $start_odb
set block [ord::get_db_block]
read_spef -corner ss $start_spef
read_spef -corner ff $start_spef
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

if {$round == 1} {
  report_corner_timing eco_before
  eco_figures
  puts "eco_before: $slew_pins pins over their slew limit, $slow_clock_pins register clock pins over $::env(ECO_CLOCK_SLEW_PS) ps at SS"
  if {[eco_met $setup $hold $slew_pins $slow_clock_pins]} {
    puts "eco: setup, hold and slew met on extracted wires, database unchanged"
    save_stage 8_eco
    eco_write_changed {}
    eco_write_status done
    exit
  }
  # Every net's wire size at the start: a net that no round changes must end
  # with the same wire
  set initial_sizes [eco_wire_sizes]
  set file [open $out_dir/8_eco_start_wires.txt w]
  dict for {name size} $initial_sizes {
    puts $file [list $name $size]
  }
  close $file
  set ever_changed [dict create]
} else {
  set initial_sizes [dict create]
  set file [open $out_dir/8_eco_start_wires.txt]
  foreach line [split [string trimright [read $file] \n] \n] {
    dict set initial_sizes [lindex $line 0] [lindex $line 1]
  }
  close $file
  set ever_changed [dict create]
  set file [open $out_dir/8_eco_changed.txt]
  foreach name [split [string trim [read $file]] \n] {
    dict set ever_changed $name [$block findNet $name]
  }
  close $file
  puts "eco: round $round from the routed and extracted database of round [expr {$round - 1}], [dict size $ever_changed] nets changed so far"
}
# Every round before this one was routed: a session goes on to the next
# round only after a routed round
set routed_rounds [expr {$round - 1}]
set next_round 0
foreach round [list $round] {
  # Threshold-voltage swaps need no new cell and no new wire, so they come
  # first. New cells follow only for what the swaps leave. (Before the
  # route of changed nets alone, every new cell cost a detailed route of the
  # whole block: in run r14, 165 new cells took the router 2.5 hours and
  # then stopped on DRT-1231.)
  set swaps [eco_swap_clock_slew]
  eco_figures
  set cell_round [expr {$setup < 0 || $slew_pins > 0 || $slow_clock_pins > 0}]
  set clock_buffers 0
  set clock_reroute {}
  if {$cell_round && !$::env(ECO_NEW_CELLS)} {
    puts [format "eco: ECO_NEW_CELLS=0 leaves out the new cells for setup %.1f ps, %d slew pins and %d register clock pins over %s ps" \
      $setup $slew_pins $slow_clock_pins $::env(ECO_CLOCK_SLEW_PS)]
    set cell_round 0
  }
  if {$cell_round} {
    eco_open_cell_round
    # Setup is repaired by sizing, threshold swaps and pin swaps alone: on the
    # detailed-routed database the resizer cannot build a net's tree from the
    # global routes for buffering (RSZ-0074, seen in run r07). Slew is
    # repaired to the flow's target of FLOW_MAX_SLEW_PS, 70 ps under the
    # Liberty's limit. Sign-off's session read up to 12 ps more than the
    # flow's on the same pins (run r09).
    if {$slew_pins > 0} {
      repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
    }

    # Buffer the far sinks of a clock leaf. Sign-off holds every register
    # clock pin to 60 ps at TT, which this session does not load. The one pin
    # over it in run r09 read 60.6 ps at TT and 68.2 ps here at SS, so 64 ps
    # at SS stands for about 57 ps at TT. Each leaf net gets one buffer at the
    # centre of its slow sinks.
    set clock_nets [dict create]
    foreach pin [eco_slow_clock_pins] {
      dict lappend clock_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net_name pins} $clock_nets {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
        set x [expr {$x + [microns $pin_x] / [llength $pins]}]
        set y [expr {$y + [microns $pin_y] / [llength $pins]}]
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
        -location [list $x $y] -buffer_name eco_clock_buffer -net_name eco_clock_net
      set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      puts [format "eco: %s at (%.2f, %.2f) um drives %d sinks of %s" [$new_net getName] $x $y [llength $pins] $net_name]
      lappend clock_reroute [sta::sta_to_db_net [get_nets $net_name]] $new_net
      incr clock_buffers
    }
    if {$setup < 0} {
      eco_repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    }
  }


  # Hold: swaps first, then buffers for what they leave
  incr swaps [eco_swap_hold]
  eco_figures
  puts [format "eco_swap: round %d, %d cells swapped; setup %.1f ps at SS, hold %.1f ps at FF, %d pins over their slew limit, %d register clock pins over %s ps" \
    $round $swaps $setup $hold $slew_pins $slow_clock_pins $::env(ECO_CLOCK_SLEW_PS)]
  if {$hold < $::env(ECO_SWAP_HOLD_MARGIN_PS) && $::env(ECO_NEW_CELLS)} {
    if {!$cell_round} {
      eco_open_cell_round
      set cell_round 1
    }
    eco_repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
  }
  if {!$cell_round} {
    puts "eco: round $round, threshold-voltage swaps alone, no cell moved and no net routed again"
    break
  }
  set masters_before $::eco_before
  set locked $::eco_locked

  # Nets whose pins changed: every net of a new or resized cell. Only those
  # cells are free to move in the legalization.
  set touched [dict create]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} {
      incr added
    } elseif {[dict get $masters_before $name] ne $master && ![dict exists $::eco_swapped $name]} {
      incr resized
      $inst setPlacementStatus PLACED
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set touched [$net getName] $net
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  puts "eco: $added cells added, $resized resized, [dict size $touched] nets to route again"
  if {$clock_buffers > 0} {
    foreach net $clock_reroute {
      dict set touched [$net getName] $net
    }
  }
  if {[dict size $touched] == 0} {
    puts "eco: round $round changed no net"
    filler_placement $fillers
    break
  }
  # Route the changed nets alone (flow/eco_route.tcl): every other routed
  # net is held as special wires, which both routers read as obstructions
  # and neither routes, and gets its own wire back afterwards. The router
  # does not apply the corner-to-corner rule between its wires and special
  # wires (run r15: three M3.S.6 markers in DRC draws with seeds 1 and 2,
  # between the rerouted clock leaf and held nets). The router's checker
  # therefore runs around the changed nets after the last round, in the
  # passes of flow/eco_drc.tcl, each a session of its own.
  set to_route $touched
  dict for {name net} $to_route {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set wire_sizes [eco_wire_sizes]
  set held [eco_hold_nets to_route]
  set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $report_dir/eco_congestion_$round.rpt
  # The access points of the earlier route are removed first: with them
  # in the database the router crashed while writing its own (signal 11
  # in dbITerm::setAccessPoint, seen in a trial on run r14's database).
  # Nothing after the detailed route reads them.
  set access_points 0
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
    incr access_points
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  puts "eco: $access_points access points of the earlier route removed"
  set failed [catch {detailed_route -output_drc $report_dir/eco_drc_$round.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)} message]
  if {$failed} {
    stop "detailed route of the changed nets failed: $message"
  }
  eco_release_nets $held
  eco_check_wires $wire_sizes $to_route
  set ever_changed [dict merge $ever_changed $to_route]
  set drc [open $report_dir/eco_drc_$round.rpt]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $drc]]]
  close $drc
  puts "eco: round $round, $markers DRC markers from the router"
  filler_placement $fillers
  check_placement -verbose
  incr routed_rounds

  eco_extract_and_report eco_round$round
  eco_figures
  if {[eco_met $setup $hold $slew_pins $slow_clock_pins]} {
    break
  }
  set next_round [expr {$round < $::env(ECO_ROUNDS)}]
}
if {$next_round} {
  write_db $out_dir/8_eco_round.odb
  eco_write_changed $ever_changed
  eco_write_status next
  puts "eco: round $round routed and extracted, round [expr {$round + 1}] follows in a session of its own"
  exit
}
eco_check_wires $initial_sizes $ever_changed
save_stage 8_eco
# The changed nets, for the checker's passes (flow/eco_drc.tcl)
eco_write_changed $ever_changed
file delete $out_dir/8_eco_round.odb
if {$routed_rounds == 0} {
  eco_extract_and_report eco
} else {
  report_corner_timing eco
  report_gating_slack eco
}
eco_figures
puts [format "eco: %d routed rounds; setup %.1f ps at SS, hold %.1f ps at FF, %d pins over their slew limit, %d register clock pins over %s ps at SS" \
  $routed_rounds $setup $hold $slew_pins $slow_clock_pins $::env(ECO_CLOCK_SLEW_PS)]
eco_write_status done
