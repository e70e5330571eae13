# Granville-TRQ global and detailed routing
source flow/corners.tcl

set signal_layers $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)
set clock_layers $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)

if {$::env(ROUTE_STEP) eq "global"} {
  load_routing_stage $out_dir/6_cts.odb

  # Route on M2 to M7 and clocks from M4
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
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
