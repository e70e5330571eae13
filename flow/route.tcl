# Granville-TRQ global and detailed routing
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
# Load a stage with both corners and the built clock tree
proc load_routing_stage {odb} {
  read_corner_kit
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_flow_parasitics
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$pattern]
  }
}

set signal_layers $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)
set clock_layers $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)

if {$::env(ROUTE_STEP) eq "global"} {
  load_routing_stage $out_dir/6_cts.odb

  # Route on M2 to M7 and clocks from M4
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $::env(GRT_ADJUSTMENT)
  pin_access
  global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corner_timing grt_first

  # Repair what moved, then route the changes
  global_route -start_incremental
  repair_design
  repair_timing -setup -verbose
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repaired.rpt
  check_placement -verbose
  estimate_parasitics -global_routing

  report_corner_timing grt
  report_gating_slack grt
  tee -quiet -file $report_dir/grt_cell_usage.txt {report_cell_usage}
  save_stage 7_grt
} else {
  load_routing_stage $out_dir/7_grt.odb

  # Route with the guides of the global route
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

  # Fill the rows. Only the plain fillers are used, since decap cells placed
  # after routing can break spacing to the wires.
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  check_placement -verbose
  save_stage 8_route

  # Count the router's markers
  if {![file exists $report_dir/route_drc.rpt]} {
    stop "the router wrote no DRC report"
  }
  set drc [open $report_dir/route_drc.rpt]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $drc]]]
  close $drc
  puts "route: $markers DRC markers from the router"

  # Time the routed block on extracted wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/8_route.spef
  read_spef -corner ss $out_dir/8_route.spef
  read_spef -corner ff $out_dir/8_route.spef
  report_corner_timing route
  report_gating_slack route
}
