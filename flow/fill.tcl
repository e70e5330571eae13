# Granville-TRQ filling, extraction and routed timing
source flow/corners.tcl

load_routing_stage $out_dir/8_drt.odb

# Fill the rows with the plain fillers of each threshold flavor, since the
# implant layers of neighbouring cells must match. Decap cells placed after
# routing can break spacing to the wires and are not used.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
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
