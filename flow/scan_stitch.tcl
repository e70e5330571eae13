# Granville-TRQ scan stitching by location
source flow/common.tcl

load_stage $out_dir/4_gpl.odb
set block [ord::get_db_block]

# Sort the scan flip-flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_CELL)} continue
  lassign [$inst getLocation] x y
  set clock [clock_port [$inst findITerm CLK]]
  switch $clock {
    clk     { lappend core_flops [list $inst $x $y] }
    apb_clk { lappend apb_flops [list $inst $x $y] }
    default { stop "scan flip-flop [$inst getName] has no clock port ($clock)" }
  }
}
puts "stitch: [llength $core_flops] flip-flops on clk, [llength $apb_flops] on apb_clk"

# Order one strip: north along its west half, then south along its east
# half, in bands of ten rows that alternate direction.
proc strip_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set band [dbu 2.7]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {increasing decreasing} {
    set rows [dict create]
    foreach flop $part {
      dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set turn 0
    foreach row [lsort -integer -$direction [dict keys $rows]] {
      set sense [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -integer $sense -index 1 [dict get $rows $row]]
      incr turn
    }
  }
  return $order
}

# Split the core flip-flops into strips of equal count from west to east
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
set core_chains $::env(SCAN_CORE_CHAINS)
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [strip_order [lrange $core_flops $first $last]]
}
lappend chains [strip_order $apb_flops]

# Connect each chain from scan_in to scan_out. SDFHx1 has only QN, so each
# stage shifts the inverse of the one before it. scan_out was tied low in
# the RTL, and that tie is cut here.
set scan_list [open $out_dir/scan_chains.txt w]
set chain 0
foreach order $chains {
  if {[llength $order] == 0} {
    stop "scan chain $chain is empty"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  puts $scan_list "chain $chain [llength $order]"
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $scan_list "  [$inst getName]"
  }

  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "stitch: chain $chain, [llength $order] flip-flops"
  incr chain
}
close $scan_list

# Check that every endpoint is constrained now that the chains are in
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set problems [string trim [sta::redirect_string_end]]
set unconstrained [open $report_dir/stitch_check_setup.txt w]
puts $unconstrained $problems
close $unconstrained
if {$problems ne ""} {
  stop "check_setup found problems, see $report_dir/stitch_check_setup.txt"
}

save_stage 4_stitched
