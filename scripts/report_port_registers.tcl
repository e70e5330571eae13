# Port registers against the reference latency of the port budgets
#
# The block's constraints count every port budget from the pin that
# at_mean_arrival picks, the register clock pin nearest the mean clock
# arrival. This report finds the registers on each port's paths (the first
# registers behind an input, the last ones ahead of an output) and gives
# their mid arrival (mean of early and late) against that reference, by
# port group, at one corner. It is a report: it judges nothing, and the
# sign-off command's port-skew check stays the measure.
source scripts/corner_liberty.tcl
source scripts/report_clock_skew.tcl

set corner $::env(PORT_CORNER)
set db_file $::env(FINAL_DB)
set spef_file $::env(FINAL_SPEF)
set sdc_file constraints/granville_trq.func.sdc
set name "port_registers $corner"

foreach file [list $db_file $sdc_file] {
  if {![file readable $file]} {
    puts "FAIL $name: $file not found"
    exit 1
  }
}
if {$spef_file ne "placement" && ![file readable $spef_file]} {
  puts "FAIL $name: $spef_file not found"
  exit 1
}

read_corner_liberty $corner
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "port: note: parasitics estimated from placement, not extracted"
} else {
  read_spef $spef_file
}

# Arrivals need a timing update before the path iterators see them
sta::find_timing_cmd 1

set units [skew_read_units [file join [file dirname $db_file] 1_synth_units.txt]]
set scene [skew_scene $corner]

# Mid arrivals at every register of each clock, and the reference that
# the constraints count that clock's budgets from
set clock_mids [dict create]
set clock_reference [dict create]
foreach clock_name {clk apb_clk} {
  lassign [report_mid_arrival $clock_name $corner $units port] stats sinks mids missing
  if {[dict size $stats] == 0} {
    puts "FAIL $name: no register arrivals on $clock_name"
    exit 1
  }
  set reference [at_mean_arrival $clock_name]
  set index [lsearch -exact $reference -reference_pin]
  if {$index < 0} {
    puts "FAIL $name: at_mean_arrival gave no reference pin for $clock_name ($reference)"
    exit 1
  }
  set reference_name [get_full_name [lindex $reference [expr {$index + 1}]]]
  if {![dict exists $mids $reference_name]} {
    puts "FAIL $name: no mid arrival at the reference pin $reference_name"
    exit 1
  }
  dict set clock_mids $clock_name $mids
  dict set clock_reference $clock_name [dict get $mids $reference_name]
  puts [format "port: %s reference %s, mid arrival %.1f ps; register mean %.1f ps" $clock_name $reference_name \
    [dict get $mids $reference_name] [dict get $stats mean]]
}

# Group of a port by its name
proc port_group {port} {
  foreach {pattern group} {in_* input out_* output fullness_* fullness apb_* apb scan_* scan *rst_n reset} {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return other
}

# Registers on a port's paths, by a walk through the netlist: forward from
# an input through combinational cells to the registers that capture it,
# and back from an output to the registers that launch it
proc port_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc port_fanout_registers {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[port_is_register $inst]} {
        lappend found $inst
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

proc port_fanin_registers {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[port_is_register $inst]} {
        lappend found $inst
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          lappend nets [$in getNet]
        }
      }
    }
  }
  return $found
}

set group_pins [dict create]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$port in {clk apb_clk} || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  # Held by case analysis in functional mode, or bounded by an exception
  # of their own to the first stage of a synchronizer
  if {$port in {scan_en scan_mode rst_n apb_rst_n}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set insts [port_fanout_registers $net]
  } else {
    set insts [port_fanin_registers $net]
  }
  foreach inst $insts {
    set clock_pin [skew_plain [$inst getName]]/CLK
    dict for {clock_name mids} $clock_mids {
      if {[dict exists $mids $clock_pin]} {
        dict set group_pins "[port_group $port] $clock_name" $clock_pin 1
      }
    }
  }
}
if {[dict size $group_pins] == 0} {
  puts "FAIL $name: found no port registers"
  exit 1
}

puts [format "port: %-18s %6s %9s %9s %9s %9s %9s" "group clock" regs min_ps mean_ps max_ps from_ref max_off]
set worst 0.0
foreach key [lsort [dict keys $group_pins]] {
  lassign $key group clock_name
  set mids [dict get $clock_mids $clock_name]
  set reference_mid [dict get $clock_reference $clock_name]
  set values [lmap pin [dict keys [dict get $group_pins $key]] {dict get $mids $pin}]
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set off [expr {max(abs($max - $reference_mid), abs($min - $reference_mid))}]
  set worst [expr {max($worst, $off)}]
  puts [format "port: %-18s %6d %9.1f %9.1f %9.1f %+9.1f %9.1f" "$group $clock_name" [llength $values] $min $mean \
    $max [expr {$mean - $reference_mid}] $off]
}
puts [format "port: farthest port register %.1f ps from its clock's reference" $worst]
puts "port: scan_en, scan_mode (case analysis) and rst_n, apb_rst_n (own bound) left out"
puts "port: done, $name"
