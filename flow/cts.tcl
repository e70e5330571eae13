# Granville-TRQ clock tree
source flow/common.tcl

# Read the kit with a slow and a fast corner. The fast views have the same
# names as the slow ones with SS replaced by FF, and the RAM has one view for
# both.
proc read_corner_kit {} {
  suppress_message STA 1212
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(RAM_LEF)
  define_corners ss ff
  foreach lib [concat $::env(SS_RVT_LIBS) $::env(SS_SEQ_LIB) $::env(SS_SLVT_LIBS) $::env(SS_LVT_LIBS)] {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
  }
  read_liberty -corner ss $::env(RAM_LIB)
  read_liberty -corner ff $::env(RAM_LIB)
}

# Setup at SS and hold at FF, with skew and insertion delay
proc report_corner_timing {stage} {
  set file $::report_dir/${stage}_timing.rpt
  set report [open $file w]
  puts $report "$stage timing, setup at SS and hold at FF, 5% derates"
  foreach {corner delay check} {ss max setup ff min hold} {
    set worst [sta::worst_slack -scene $corner -$delay]
    set total [sta::total_negative_slack -scene $corner -$delay]
    set line [format "%s: %s at %s, WNS %.1f ps, TNS %.1f ps" $stage $check $corner $worst $total]
    puts $report $line
    puts $line
  }
  close $report
  foreach {corner delay check} {ss max setup ff min hold} {
    report_clock_skew -$check -scenes $corner -digits 1 >> $file
    report_clock_latency -scenes $corner -digits 1 >> $file
    report_checks -path_delay $delay -scenes $corner -group_path_count 10 -format end -digits 1 >> $file
    report_checks -path_delay $delay -scenes $corner -fields {slew cap fanout} -digits 1 >> $file
  }
}

# Gating setup on every coarse clock gate enable
proc report_gating_slack {stage} {
  set gating [open $::report_dir/${stage}_gating_slack.txt w]
  puts $gating [format "%-48s %10s" gate setup_slack_ps]
  set worst ""
  foreach inst [lsort [[ord::get_db_block] getInsts]] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    puts $gating [format "%-48s %10.1f" [$inst getName] $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  close $gating
  puts [format "%s: worst gating setup slack %.1f ps" $stage $worst]
}

# Nets of a clock tree that drive registers, without crossing a clock gate
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {![string match ICG* $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

read_corner_kit
read_db $out_dir/5_place.odb
read_flow_sdc
set block [ord::get_db_block]

# Estimate clock wires on M5. The platform's clock value (51 ohm/um) is
# nearly three times M5's and makes the builder add levels.
set_wire_rc -clock -layer M5

# Move the coarse gates to the root
set root [lindex [[$block findBTerm clk] getBPins] 0]
set root_x [expr {([[$root getBBox] xMin] + [[$root getBBox] xMax]) / 2}]
set core [$block getCoreArea]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_pitch [dbu 2.16]
set gate_x [expr {$root_x - [llength $gates] * $gate_pitch / 2}]
set gate_y [expr {[$core yMin] + [dbu 1.08]}]
foreach inst $gates {
  $inst setLocation $gate_x $gate_y
  $inst setPlacementStatus PLACED
  set gate_x [expr {$gate_x + $gate_pitch}]
}
detailed_placement
foreach inst $gates {
  lassign [$inst getLocation] x y
  puts [format "cts: %s at (%.2f, %.2f) um" [plain_name $inst] [microns $x] [microns $y]]
}

# Take the RAMs off the clock
set ram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(RAM_MASTER)} continue
  set pin [$inst findITerm clk]
  lappend ram_pins $pin [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [expr {[llength $ram_pins] / 2}] RAM clock pins disconnected,\
  [llength [[$block findNet clk] getITerms]] pins left on clk"

# Build both trees in LVT
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
foreach cell $clock_buffers {
  unset_dont_use [get_lib_cells */$cell]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
detailed_placement

# Join each RAM to the leaf of its register tree nearest its clock pin
foreach {pin net_name} $ram_pins {
  set ram [$pin getInst]
  set ram_box [$pin getBBox]
  set best ""
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$ram_box xMin]) + abs([$box yMin] - [$ram_box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    stop "no leaf of the $net_name tree for [$ram getName]"
  }
  $pin connect $best
  puts [format "cts: %s clock on %s, %.1f um from its buffer" [plain_name $ram] [$best getName] \
    [microns $best_distance]]
}

# Bar LVT again for repair
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_corner_timing cts_built

# Repair setup at SS and hold at FF. The hold margin covers the difference
# between placement estimates and extracted wires.
repair_timing -setup -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report and save
report_corner_timing cts
report_gating_slack cts
tee -quiet -file $report_dir/cts_cell_usage.txt {report_cell_usage}
save_stage 6_cts
