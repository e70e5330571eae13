# Granville-TRQ global placement
source flow/common.tcl

load_stage $out_dir/3_scan.odb

# Weight nets by slack without keeping the placer's own repairs, which
# stage 5 makes again on the legal placement.
if {$::env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven \
    -density $::env(PLACE_DENSITY)
} else {
  global_placement -routability_driven -density $::env(PLACE_DENSITY)
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 4_gpl
