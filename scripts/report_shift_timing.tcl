# Scan shift timing of the hand-off views at one corner
#
# Reads the hand-off netlist, SPEF and shift SDC as a chip would, and prints
# the worst setup and hold of every path, of the chain links (each SI pin
# and scan_out port) and of the paths from scan_en. A report for the
# integration notes; it judges nothing beyond the counts it needs.
source scripts/corner_liberty.tcl

# Give OpenSTA the message command of OpenROAD, which the Liberty reader uses
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}

set corner $::env(SHIFT_CORNER)
set design $::env(DESIGN)
read_corner_liberty $corner
read_verilog $::env(HANDOFF_NETLIST)
link_design -no_black_boxes $design
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SHIFT_SDC)

# Check that nothing is left untimed
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set report [string trim [sta::redirect_string_end]]
set unconstrained 0
if {$report ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> unconstrained]} {
  puts "FAIL shift_timing: check_setup gave an unexpected report: $report"
  exit 1
}
if {$unconstrained != 0} {
  puts "FAIL shift_timing: $unconstrained unconstrained endpoints at $corner"
  exit 1
}

proc worst {pins property} {
  set result ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "INF" || $slack eq ""} continue
    if {$result eq "" || $slack < $result} {
      set result $slack
    }
  }
  return $result
}

# Gather the chain ends: every SI pin and every scan_out port
set links [get_pins -hierarchical */SI]
set outputs [get_ports scan_out*]
set link_setup [worst $links slack_max]
set link_hold [worst $links slack_min]
set out_setup [worst $outputs slack_max]
set out_hold [worst $outputs slack_min]
if {$link_setup eq "" || $link_hold eq ""} {
  puts "FAIL shift_timing: no timed SI pin at $corner"
  exit 1
}
if {$out_setup ne "" && $out_setup < $link_setup} {
  set link_setup $out_setup
}
if {$out_hold ne "" && $out_hold < $link_hold} {
  set link_hold $out_hold
}

# Time the paths from scan_en
set enable_setup [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max] 0] slack]
set enable_hold [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min] 0] slack]

puts [format "shift_timing: %s, %d chain ends, setup %+.2f, hold %+.2f, link setup %+.2f, link hold %+.2f, scan_en setup %+.2f, hold %+.2f ps" \
  $corner [expr {[llength $links] + [llength $outputs]}] [sta::worst_slack -max] [sta::worst_slack -min] \
  $link_setup $link_hold $enable_setup $enable_hold]
