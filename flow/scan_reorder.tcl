# Granville-TRQ scan chain reordering after the clock tree

# Restitch the scan chains by clock-tree leaf. The chains were stitched by
# location before the tree existed, so most links joined flip-flops on two
# leaf nets, and each such link needed hold buffers against the skew between
# the leaves. The chains of one clock are taken together in their stitched
# order; the flip-flops of each leaf net are gathered, the leaf groups follow
# that order by the mean position of their members in it, and the sequence
# is cut again into chains of the stitched lengths, each between its own
# scan_in and scan_out.
proc read_chains {file} {
  set members [dict create]
  set chain_file [open $file]
  while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain (\d+) (\d+)$} $line -> index length]} {
      dict set members $index {}
      dict set lengths $index $length
    } elseif {[string trim $line] ne ""} {
      dict lappend members $index [string trim $line]
    }
  }
  close $chain_file
  dict for {index names} $members {
    if {[llength $names] != [dict get $lengths $index]} {
      stop "chain $index in $file lists [llength $names] flip-flops, not [dict get $lengths $index]"
    }
  }
  return $members
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc cross_links {insts} {
  set count 0
  foreach a [lrange $insts 0 end-1] b [lrange $insts 1 end] {
    if {[leaf_of $a] ne [leaf_of $b]} {
      incr count
    }
  }
  return $count
}

# The pin that leads to scan_out from the last flip-flop of a chain: the
# load, on the flip-flop's output net, of the buffers in front of the port,
# or the port itself. The walk goes back from the port through buffers. A
# net on that way that also drives other logic ends the part that belongs to
# the chain alone, and the pin toward the port on it is the one to move: in
# run r20 a repair buffer on path_cost[92]'s output fed two XNOR gates of
# engine 1's trellis and the buffer in front of scan_out[12], and moving
# that buffer's input to the new last flip-flop rewired the trellis.
proc scan_out_load {block index tail_net} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set load $port
  set net [$port getNet]
  set chosen ""
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$chosen eq "" && [scan_net_loads $net] > 1} {
      set chosen $load
    }
    if {$net eq $tail_net} {
      return [expr {$chosen eq "" ? $load : $chosen}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  stop "scan_out\[$index\] is not reached from the last flip-flop of its chain"
}

proc scan_net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# After the restitch: from each scan_out port back to the last flip-flop of
# its chain, every net but the flip-flop's own output must drive nothing
# else, so that the moved pin carried the chain alone. Stops the flow
# otherwise.
proc check_scan_out_paths {block new_chains} {
  dict for {index chain} $new_chains {
    set tail_net [[[lindex $chain end] findITerm QN] getNet]
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    for {set depth 0} {$net ne $tail_net} {incr depth} {
      if {$depth >= 16 || [scan_net_loads $net] != 1} {
        stop "scan_out\[$index\]: net [$net getName] on the way back to the chain's last flip-flop drives other logic"
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        stop "scan_out\[$index\] is not reached from the last flip-flop of its chain after the restitch"
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "cts: [dict size $new_chains] scan_out paths carry their chains alone"
}

proc restitch {head order tail_load old_si_nets_var} {
  upvar $old_si_nets_var old_si_nets
  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_si_nets [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail_load disconnect
  $tail_load connect $previous
}

proc reorder_scan_chains {block stitched reordered} {
  set members [read_chains $stitched]
  set pools [dict create]
  set before 0
  dict for {index names} $members {
    set insts {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        stop "scan flip-flop $name of chain $index is not in the database"
      }
      lappend insts $inst
    }
    dict set chain_insts $index $insts
    dict set heads $index [[[lindex $insts 0] findITerm SI] getNet]
    dict set tails $index [scan_out_load $block $index [[[lindex $insts end] findITerm QN] getNet]]
    set clock [clock_port [[lindex $insts 0] findITerm CLK]]
    if {$clock eq ""} {
      stop "chain $index has no clock port"
    }
    dict lappend pools $clock $index
    incr before [cross_links $insts]
  }

  set after 0
  set old_si_nets {}
  set new_chains [dict create]
  dict for {clock indices} $pools {
    set sequence {}
    foreach index $indices {
      lappend sequence {*}[dict get $chain_insts $index]
    }
    set groups [dict create]
    set sums [dict create]
    set position 0
    foreach inst $sequence {
      set leaf [leaf_of $inst]
      dict lappend groups $leaf $inst
      dict incr sums $leaf $position
      incr position
    }
    set keyed {}
    dict for {leaf group} $groups {
      lappend keyed [list [expr {double([dict get $sums $leaf]) / [llength $group]}] $leaf]
    }
    set order {}
    foreach pair [lsort -real -index 0 $keyed] {
      lappend order {*}[dict get $groups [lindex $pair 1]]
    }
    puts "cts: $clock, [llength $sequence] scan flip-flops on [dict size $groups] leaf nets"
    set first 0
    foreach index $indices {
      set length [llength [dict get $chain_insts $index]]
      set chain [lrange $order $first [expr {$first + $length - 1}]]
      incr first $length
      restitch [dict get $heads $index] $chain [dict get $tails $index] old_si_nets
      incr after [cross_links $chain]
      dict set new_chains $index $chain
    }
  }

  set chain_list [open $reordered w]
  foreach index [lsort -integer [dict keys $new_chains]] {
    set chain [dict get $new_chains $index]
    puts $chain_list "chain $index [llength $chain]"
    foreach inst $chain {
      puts $chain_list "  [$inst getName]"
    }
  }
  close $chain_list
  puts "cts: scan links between two leaf nets, $before before reordering, $after after"
  check_scan_out_paths $block $new_chains
  # Remove buffers that fed only a scan input before the reordering
  set removed 0
  foreach net [lsort -unique $old_si_nets] {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "cts: $removed buffers left without loads by the reordering removed"
}
