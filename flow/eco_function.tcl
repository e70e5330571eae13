# Granville-TRQ release 1.2 netlist change
#
# Adds the evaluate command, and the answer of a rate-table write command cut
# by a reset, to release 1.1's routed database as eco/rtl.patch gives them in
# the RTL. Every flip-flop of the kit has only an inverted output and takes
# the register's next value at D, so a register's QN net carries the inverse
# of its value; the nets that synthesis named after a module's ports
# (request, request_address[9], table_write, fullness[3] and so on) carry
# true values. A change to a register's next value is made at
# its D pin, and every cell and rewired pin is written to
# 8_function_cells.txt for the expectation and the run record.
source flow/corners.tcl
source flow/eco_route.tcl

load_routing_stage $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set initial_sizes [eco_wire_sizes]
set record [open $out_dir/8_function_cells.txt w]
set new_cells {}
set changed [dict create]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "eco_function: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    stop "eco_function: no net $name"
  }
  return $net
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    stop "eco_function: $inst_name/$pin has no net"
  }
  return $net
}

# The database keeps a bus bit's brackets escaped, as in request_address\[3\]
proc bit_name {base bit} {
  return "${base}\\\[${bit}\\\]"
}

proc mark_changed {net} {
  dict set ::changed [$net getName] $net
}

# Create a cell with its pins on the given nets (pin net pin net ...) and
# its output on a new net named after the cell
proc add_cell {master_name name output inputs} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    stop "eco_function: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set out_net [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm $output] connect $out_net
  mark_changed $out_net
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    mark_changed $net
  }
  lappend ::new_cells $inst
  puts $::record "cell $name $master_name"
  return $out_net
}

# Move one pin from its net to another
proc move_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark_changed $old
  mark_changed $net
  puts $::record "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] -> [$net getName]"
}

# A sink that leads only to scan inputs, through buffers or directly
proc scan_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {![string match {BUF*} $master] && ![string match {HB*} $master]} {
    return 0
  }
  set out [[$inst findITerm Y] getNet]
  foreach sink [$out getITerms] {
    if {[$sink isOutputSignal]} continue
    if {![scan_only $sink]} {
      return 0
    }
  }
  return 1
}

# Register values used by the change
set request [find_net request]
set request_write [find_net request_write]
set write_data_16 [find_net [bit_name request_wdata 16]]
set table_write [find_net table_write]
set core_reset [find_net "[bit_name g_engine 0].u_engine.rst"]
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [find_net [bit_name request_address $bit]]
}
set valid_n [pin_net u_rate_control.port_fullness_valid_q QN]
set cancel_n [pin_net u_rate_control.cancel_q QN]

# Decode the address
# Bits 9:1 are zero for both ID (0x000) and CTRL (0x001). Each of the two
# ORs drives both eco_evaluate_clear and eco_id_read_or, which can sit far
# apart, so each is a x2 cell. With x1 cells, run r25's timing ECO resized
# the 5-input OR to x2, and in run r26, where the two loads sat 54 um
# apart, it buffered the 4-input OR's net in two rounds and the router
# stopped on the second round's guides (DRT-0218).
set high_any [add_cell OR5x2_ASAP7_75t_R eco_address_high_or Y \
  [list A [lindex $address 9] B [lindex $address 8] C [lindex $address 7] D [lindex $address 6] E [lindex $address 5]]]
set low_any [add_cell OR4x2_ASAP7_75t_R eco_address_low_or Y \
  [list A [lindex $address 4] B [lindex $address 3] C [lindex $address 2] D [lindex $address 1]]]

# Set the evaluate strobe's next value
# evaluate_q <= request & ~rst & request_write & (address == CTRL) & wdata[16]
set write_terms [add_cell AND4x1_ASAP7_75t_R eco_evaluate_terms Y \
  [list A $request B $request_write C [lindex $address 0] D $write_data_16]]
set no_block [add_cell NOR3x1_ASAP7_75t_R eco_evaluate_clear Y \
  [list A $core_reset B $high_any C $low_any]]
set evaluate_next [add_cell AND2x2_ASAP7_75t_R eco_evaluate_next Y \
  [list A $write_terms B $no_block]]

# Add the strobe register
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set evaluate_flop [odb::dbInst_create $block $scan_master u_regs.evaluate_q]
set evaluate_n [odb::dbNet_create $block u_regs.evaluate_q_n]
[$evaluate_flop findITerm D] connect $evaluate_next
[$evaluate_flop findITerm QN] connect $evaluate_n
mark_changed $evaluate_n
lappend new_cells $evaluate_flop
puts $record "cell u_regs.evaluate_q SDFHx1_ASAP7_75t_L"
set evaluate [add_cell INVx1_ASAP7_75t_R eco_evaluate_buffer Y [list A $evaluate_n]]

# Read the revision in ID bit 4
# The response register loads read_value on a read, and ID's bit 4 was 0,
# so a read of address 0 is ORed into its next value.
set read_flop [bit_name u_regs.response_rdata 4]
set read_next [pin_net $read_flop D]
set request_n [add_cell INVx1_ASAP7_75t_R eco_request_inverter Y [list A $request]]
set not_id_read [add_cell OR4x1_ASAP7_75t_R eco_id_read_or Y \
  [list A $request_write B [lindex $address 0] C $high_any D $low_any]]
set id_read [add_cell NOR2x1_ASAP7_75t_R eco_id_read Y [list A $request_n B $not_id_read]]
set read_next_new [add_cell OR2x2_ASAP7_75t_R eco_id_revision Y [list A $read_next B $id_read]]
move_pin [[find_inst $read_flop] findITerm D] $read_next_new

# Select the compare word
# compare_word = port_fullness_valid_q ? port_fullness_data_q : word_q, in
# inverted form from the QN nets, and every load of the port register's
# data except the scan chain moves to it. The word register's own next
# value, valid ? data : word, is unchanged by the move because the mux
# passes the data whenever valid is high.
set valid [add_cell INVx2_ASAP7_75t_R eco_valid_inverter Y [list A $valid_n]]
set valid_n_copy [add_cell BUFx4_ASAP7_75t_R eco_valid_n_buffer Y [list A $valid_n]]
set valid_copy [add_cell BUFx4_ASAP7_75t_R eco_valid_buffer Y [list A $valid]]
for {set bit 0} {$bit < 32} {incr bit} {
  set data_n [pin_net [bit_name u_rate_control.port_fullness_data_q $bit] QN]
  set word_n [pin_net [bit_name u_rate_control.fullness $bit] QN]
  set loads {}
  foreach iterm [$data_n getITerms] {
    if {[$iterm isOutputSignal] || [scan_only $iterm]} continue
    lappend loads $iterm
  }
  set compare_n [add_cell AO22x1_ASAP7_75t_R eco_compare_word_$bit Y \
    [list A1 $valid_copy A2 $data_n B1 $valid_n_copy B2 $word_n]]
  foreach iterm $loads {
    move_pin $iterm $compare_n
  }
}

# Load the segment pick on a command too
# select_q sits behind a clock gate of its own whose enable is the port
# register's valid outside reset (valid & ~rst, since select_q is loaded in
# the else branch of the reset); the enable becomes that | evaluate & ~rst.
set select_clock [pin_net [bit_name u_rate_control.select_q 0] CLK]
set gate ""
while {$gate eq ""} {
  set driver ""
  foreach iterm [$select_clock getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    stop "eco_function: no driver on [$select_clock getName]"
  }
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set gate $driver
  } else {
    set select_clock [[$driver findITerm A] getNet]
  }
}
set gate_enable [[$gate findITerm ENA] getNet]
set select_command [add_cell NOR2x1_ASAP7_75t_R eco_select_command Y [list A $evaluate_n B $core_reset]]
set gate_enable_new [add_cell OR2x2_ASAP7_75t_R eco_select_enable Y [list A $gate_enable B $select_command]]
move_pin [$gate findITerm ENA] $gate_enable_new

# Start the compare stage's valid on a command
# compare_valid_q <= (valid | evaluate) & ~cancel_q & ~table_write & ~rst,
# so the command's term evaluate & ~cancel_q & ~table_write & ~rst is ORed in
set no_clear [add_cell NOR2x1_ASAP7_75t_R eco_compare_no_clear Y [list A $table_write B $core_reset]]
set command_term [add_cell AND3x1_ASAP7_75t_R eco_compare_command Y [list A $evaluate B $cancel_n C $no_clear]]
set compare_next [pin_net u_rate_control.compare_valid_q D]
set compare_next_new [add_cell OR2x2_ASAP7_75t_R eco_compare_valid Y [list A $compare_next B $command_term]]
move_pin [[find_inst u_rate_control.compare_valid_q] findITerm D] $compare_next_new

# Open rate control's coarse gate on a command
set gate_next [pin_net u_rate_control.gate_enable_q D]
set gate_next_new [add_cell OR2x2_ASAP7_75t_R eco_rate_gate_enable Y [list A $gate_next B $evaluate]]
move_pin [[find_inst u_rate_control.gate_enable_q] findITerm D] $gate_next_new

# Answer a write command cut by a reset
# The response's error and data registers load on every request, and the
# response becomes response_q | rst & command_done & command_write_q. Their
# fine clock gate's enable was (request & ~do_command) | command_done, which
# still sets response_q. Registers are found by their names without
# synthesis suffixes.
proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name] && [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop "eco_function: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc register_qn {pattern} {
  set net [[[find_register $pattern] findITerm QN] getNet]
  if {$net eq "NULL"} {
    stop "eco_function: the register matching $pattern has no QN net"
  }
  return $net
}

set busy_n [register_qn {^u_regs\.command_busy_q(\$.*)?$}]
set write_n [register_qn {^u_regs\.rt_write(\$.*)?$}]
set engine_0_n [register_qn {^u_regs\.command_engine_q\[0\](\$.*)?$}]
set engine_1_n [register_qn {^u_regs\.command_engine_q\[1\](\$.*)?$}]
set done_0_n [register_qn {^g_engine\[0\]\.u_engine\.rt_done(\$.*)?$}]
set done_1_n [register_qn {^g_engine\[1\]\.u_engine\.rt_done(\$.*)?$}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the response registers' clock gate through the clock buffers
set response_clock [[[find_register {^u_regs\.response_error(\$.*)?$}] findITerm CLK] getNet]
set response_gate ""
while {$response_gate eq ""} {
  set driver [net_driver $response_clock]
  if {$driver eq ""} {
    stop "eco_function: no driver on [$response_clock getName]"
  }
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set response_gate $driver
  } else {
    set response_clock [[$driver findITerm A] getNet]
  }
}

# The scan stage joined this fine gate's enable to its coarse gate's in an
# AND, whose A input is the fine enable
set joined_and [net_driver [[$response_gate findITerm ENA] getNet]]
if {$joined_and eq "" || ![string match *_enable_and [$joined_and getName]]} {
  stop "eco_function: no joining AND in front of [$response_gate getName]"
}
set fine_pin [$joined_and findITerm A]
move_pin $fine_pin $request

# Build rst & command_done & command_write_q from the registers
# command_done = command_busy_q & ~command_engine_q[1] & rt_done[command_engine_q[0]]
set engine_0 [add_cell INVx1_ASAP7_75t_R eco_command_engine_inverter Y [list A $engine_0_n]]
set done_select [add_cell AOI22x1_ASAP7_75t_R eco_command_done_select Y \
  [list A1 $engine_0 A2 $done_1_n B1 $engine_0_n B2 $done_0_n]]
set busy_write [add_cell NOR2x1_ASAP7_75t_R eco_command_busy_write Y [list A $busy_n B $write_n]]
set cut_terms [add_cell AND3x1_ASAP7_75t_R eco_command_cut Y \
  [list A $core_reset B $engine_1_n C $busy_write]]

# OR the cut into the response at each of its loads
set response [find_net response]
set response_loads {}
foreach iterm [$response getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend response_loads $iterm
  }
}
set response_new [add_cell AO21x1_ASAP7_75t_R eco_response_or Y \
  [list A1 $cut_terms A2 $done_select B $response]]
foreach iterm $response_loads {
  move_pin $iterm $response_new
}
puts "eco_function: [$response_gate getName] enabled by request, [llength $response_loads] loads of the response moved"
puts "eco_function: [llength $new_cells] cells created"

# Place each new cell at the centre of the existing cells that it connects,
# taking the cells in order of creation so that a cell fed only by new ones
# follows them. Nets of more than 16 pins are left out of the centre.
proc cell_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} {
    stop "eco_function: no placed neighbour for [$inst getName]"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  $inst setLocation {*}[cell_centre $inst]
  $inst setPlacementStatus PLACED
}

# Move each input on a buffered tree to the tree net nearest its cell
# The reset and the bridge's request registers drive buffer trees, and a
# pin on the root net would draw a long wire across the block.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] || [string match {HB*} $master]} {
      lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

proc nearest_tree_net {net x y} {
  set best $net
  set best_distance ""
  foreach candidate [tree_nets $net] {
    foreach iterm [$candidate getITerms] {
      lassign [[$iterm getInst] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

set tree_pins [list $fine_pin]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend tree_pins $iterm
    }
  }
}
foreach iterm $tree_pins {
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set nearest [nearest_tree_net $net $x $y]
  if {$nearest ne $net} {
    move_pin $iterm $nearest
  }
}

# Hook the strobe register to its neighbours' clock leaf and scan chain
# The nearest register on the ungated clock gives the leaf and the scan
# enable, and the chain link into the nearest scan input is cut to take
# the new register in.
lassign [$evaluate_flop getLocation] flop_x flop_y
set neighbour ""
set neighbour_distance ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst eq $evaluate_flop || ![string match {SDFH*} [[$inst getMaster] getName]]} continue
  if {![string match {u_rate_control.*} $name] && ![string match {u_regs.*} $name]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {![string match {clknet_leaf_*_clk_regs} [$clock getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$neighbour_distance eq "" || $distance < $neighbour_distance} {
    set neighbour $inst
    set neighbour_distance $distance
  }
}
if {$neighbour eq ""} {
  stop "eco_function: no register on an ungated clock leaf near the strobe register"
}
set leaf [[$neighbour findITerm CLK] getNet]
set scan_enable [[$neighbour findITerm SE] getNet]
[$evaluate_flop findITerm CLK] connect $leaf
[$evaluate_flop findITerm SE] connect $scan_enable
mark_changed $leaf
mark_changed $scan_enable
set scan_input [[$neighbour findITerm SI] getNet]
[$evaluate_flop findITerm SI] connect $scan_input
mark_changed $scan_input
move_pin [$neighbour findITerm SI] $evaluate_n
puts $record "clock u_regs.evaluate_q [$leaf getName]"
puts $record "scan u_regs.evaluate_q before [$neighbour getName]"
puts [format "eco_function: u_regs.evaluate_q on %s, scan link ahead of %s (%.2f um away)" \
  [$leaf getName] [$neighbour getName] [microns $neighbour_distance]]

# Legalize the new cells into free sites
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $locked {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    incr moved
  }
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $record [format "place %s %.3f %.3f" [$inst getName] [microns $x] [microns $y]]
}
close $record

# Add the strobe register to release 1.1's chain list, ahead of its link
set chains_in [open $::env(ECO_SCAN_CHAINS)]
set chains_out [open $out_dir/6_scan_chains.txt w]
set inserted 0
set lines [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
set chain_lines {}
foreach line $lines {
  if {[regexp {^chain (\d+) (\d+)$} $line -> chain count]} {
    lappend chain_lines [list $chain $count]
  } else {
    lappend chain_lines [list [string trim $line]]
  }
}
for {set index 0} {$index < [llength $chain_lines]} {incr index} {
  set entry [lindex $chain_lines $index]
  if {[llength $entry] == 2} {
    # Count this chain's members, one more where the new register joins
    set members {}
    for {set next [expr {$index + 1}]} {$next < [llength $chain_lines] && [llength [lindex $chain_lines $next]] == 1} {incr next} {
      lappend members [lindex $chain_lines $next 0]
    }
    set position [lsearch -exact $members [$neighbour getName]]
    if {$position >= 0} {
      set members [linsert $members $position [$evaluate_flop getName]]
      incr inserted
    }
    puts $chains_out "chain [lindex $entry 0] [llength $members]"
    foreach member $members {
      puts $chains_out "  $member"
    }
    set index [expr {$next - 1}]
  }
}
close $chains_out
if {$inserted != 1} {
  stop "eco_function: [$neighbour getName] found in $inserted chains of $::env(ECO_SCAN_CHAINS)"
}

# Route the changed nets alone, every other net held (flow/eco_route.tcl)
set to_route $changed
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
global_route -congestion_report_file $report_dir/eco_function_congestion.rpt

# Remove the earlier route's access points first, as the timing ECO does,
# because the router crashed writing its own over them (signal 11).
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
# Stop the route after 16 iterations: in run r23 the router reached its two
# last markers by the 16th and kept them to the 64th, 15 minutes later. The
# checker passes that follow take up what it leaves.
if {[catch {detailed_route -output_drc $report_dir/eco_function_drc.rpt -verbose 1 -droute_end_iter 16} message]} {
  stop "eco_function: detailed route of the changed nets failed: $message"
}
eco_release_nets $held
eco_check_wires $wire_sizes $to_route
eco_check_wires $initial_sizes $to_route
set drc [open $report_dir/eco_function_drc.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $drc]]]
close $drc
puts "eco_function: [dict size $to_route] nets routed again, $markers DRC markers from the router"

# Fill the rows again and save the start of the timing ECO
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
save_stage 8_route
set file [open $out_dir/8_function_changed.txt w]
foreach name [lsort [dict keys $to_route]] {
  puts $file $name
}
close $file

# Extract the saved database in a session of its own, then time it
set ::env(ECO_EXTRACT_ODB) $out_dir/8_route.odb
set ::env(ECO_EXTRACT_SPEF) $out_dir/8_route.spef
if {[catch {exec openroad -no_init -exit -threads $::env(NUM_THREADS) flow/eco_extract.tcl \
      > $out_dir/logs/8_function_extract.log 2>@1} message]} {
  stop "eco_function: extraction failed: $message"
}
read_spef -corner ss $out_dir/8_route.spef
read_spef -corner ff $out_dir/8_route.spef
report_corner_timing eco_function
report_gating_slack eco_function
puts [format "eco_function: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over their slew limit" \
  [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ff -min] [sta::max_slew_violation_count]]
