# Granville-TRQ final database and hand-off views
source flow/common.tcl

# Timing model of one corner in a session of its own
if {[info exists ::env(MODEL_CORNER)]} {
  set corner $::env(MODEL_CORNER)
  source scripts/corner_liberty.tcl
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(RAM_LEF)
  read_corner_liberty $corner
  read_db $out_dir/final.odb

  # Drop the port drivers from the constraints. write_timing_model would
  # otherwise count the clock driver into every arc and make hold at the
  # top look better than it is.
  set sdc [open $::env(FLOW_SDC)]
  set text [regsub -all -line {^set_driving_cell .*$} [read $sdc] {}]
  close $sdc
  set model_sdc $out_dir/model_$corner.sdc
  set file [open $model_sdc w]
  puts -nonewline $file $text
  close $file

  set ::clock_tree_built 1
  read_sdc $model_sdc
  read_spef $out_dir/final.spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
  puts "finish: wrote $out_dir/${design}_$corner.lib"
  exit
}

read_kit
read_db $out_dir/8_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_parasitics

# Write the layout before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
puts "finish: wrote final.odb and final.def"

# Write the netlists, for simulation without physical cells
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/final.v
write_verilog $out_dir/final_physical.v
write_sdc $out_dir/final.sdc
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
puts "finish: wrote final.v, final_physical.v, final.sdc and $design.lef"

# Extract for the power check and the timing models
file delete $out_dir/final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/final.spef
if {![file exists $out_dir/final.spef]} {
  stop "extraction wrote no final.spef"
}
set spef [open $out_dir/final.spef]
set spef_nets [llength [regexp -all -inline -line {^\*D_NET } [read $spef]]]
close $spef
if {$spef_nets == 0} {
  stop "final.spef holds no net, so the database was not routed"
}
puts "finish: wrote final.spef with $spef_nets nets"

# Report the area
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
}
puts [format "finish: %d cells, %.1f um2 of cells" $cells $cell_area]
