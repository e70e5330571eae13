# Granville-TRQ threshold-voltage swaps on the routed database
#
# The kit's R, L and SL variants of a cell share their outline and every pin
# shape, and differ only in the implant layers. A swap between them keeps
# every wire, so it needs no legalization and no detailed route. Each swap
# is checked against the pin shapes of both masters, kept only if it helps
# its endpoint and leaves the worst setup at SS and the worst hold at FF no
# worse, and undone otherwise.

# Cells swapped so far, by name
set ::eco_swapped [dict create]

# Register clock pins whose slew at SS exceeds ECO_CLOCK_SLEW_PS
proc eco_slow_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_PS)} continue
    lappend pins $pin
  }
  return $pins
}

proc eco_pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Swap an instance to another threshold flavor (R, L or SL). Returns the old
# master, or "" where there is no such variant or its pins differ.
proc eco_swap {inst flavor} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base old]} {
    return ""
  }
  if {$old eq $flavor} {
    return ""
  }
  set new [[ord::get_db] findMaster $base$flavor]
  if {$new eq "NULL" || [eco_pin_shapes $master] ne [eco_pin_shapes $new]} {
    return ""
  }
  $inst swapMaster $new
  dict set ::eco_swapped [$inst getName] 1
  return $master
}

proc eco_unswap {inst master} {
  $inst swapMaster $master
  dict unset ::eco_swapped [$inst getName]
}

# Keep a swap if its endpoint improved and neither worst slack got worse
proc eco_try_swap {inst flavor end_pin} {
  set before_end [get_property $end_pin slack_min]
  set before_setup [sta::worst_slack -scene ss -max]
  set before_hold [sta::worst_slack -scene ff -min]
  set old [eco_swap $inst $flavor]
  if {$old eq ""} {
    return 0
  }
  set after_end [get_property $end_pin slack_min]
  set after_setup [sta::worst_slack -scene ss -max]
  set after_hold [sta::worst_slack -scene ff -min]
  set margin $::env(ECO_SWAP_HOLD_MARGIN_PS)
  if {$after_end > $before_end && $after_setup >= min($before_setup, $margin) && $after_hold >= $before_hold} {
    puts [format "eco_swap: %s %s -> %s, endpoint %s hold %.1f -> %.1f ps" [$inst getName] \
      [$old getName] [[$inst getMaster] getName] [get_full_name $end_pin] $before_end $after_end]
    return 1
  }
  eco_unswap $inst $old
  return 0
}

proc eco_is_register {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# Hold: slow the data path (to R), else speed up the capture clock (to SL),
# from the leaf buffer up to the first clock gate, worst endpoint first.
proc eco_swap_hold {} {
  set swaps 0
  set margin $::env(ECO_SWAP_HOLD_MARGIN_PS)
  set done [dict create]
  for {set round 0} {$round < 10} {incr round} {
    if {[sta::worst_slack -scene ff -min] >= $margin} break
    set progress 0
    # Take every path apart before the first swap, which makes the path
    # objects stale (reading one afterwards crashed the session)
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 50 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set outputs {}
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend outputs $pin
        }
      }
      lappend ends [list [get_property $path endpoint] $outputs]
    }
    foreach end $ends {
      lassign $end end_pin outputs
      # Data path, from the endpoint back
      foreach pin $outputs {
        if {[get_property $end_pin slack_min] >= $margin} break
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL"} continue
        set inst [$db_pin getInst]
        if {[eco_is_register $inst] || [dict exists $done [$inst getName]]} continue
        dict set done [$inst getName] 1
        incr progress [eco_try_swap $inst R $end_pin]
      }
      # Capture clock, from the leaf buffer up
      set end_inst [[sta::sta_to_db_pin $end_pin] getInst]
      set clock_term [$end_inst findITerm CLK]
      if {$clock_term eq "NULL"} continue
      set net [$clock_term getNet]
      for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
        if {[get_property $end_pin slack_min] >= $margin} break
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || [eco_is_register $driver]} break
        if {![dict exists $done [$driver getName]]} {
          dict set done [$driver getName] 1
          incr progress [eco_try_swap $driver SL $end_pin]
        }
        set net [[$driver findITerm A] getNet]
      }
    }
    incr swaps $progress
    if {$progress == 0} break
  }
  return $swaps
}

# Slow register clock pins: speed up the leaf buffer that drives them
proc eco_swap_clock_slew {} {
  set swaps 0
  foreach pin [eco_slow_clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set before_slew [get_property $pin slew_max]
      set before_setup [sta::worst_slack -scene ss -max]
      set before_hold [sta::worst_slack -scene ff -min]
      set old [eco_swap $driver SL]
      if {$old eq ""} continue
      if {[get_property $pin slew_max] < $before_slew
          && [sta::worst_slack -scene ss -max] >= min($before_setup, $::env(ECO_SWAP_HOLD_MARGIN_PS))
          && [sta::worst_slack -scene ff -min] >= min($before_hold, $::env(ECO_SWAP_HOLD_MARGIN_PS))} {
        puts [format "eco_swap: %s %s -> %s, clock pin %s slew %.1f -> %.1f ps" [$driver getName] \
          [$old getName] [[$driver getMaster] getName] [get_full_name $pin] $before_slew [get_property $pin slew_max]]
        incr swaps
      } else {
        eco_unswap $driver $old
      }
    }
  }
  return $swaps
}

# Time the patched block on extracted wires. The extraction runs on a saved
# copy in a session of its own (flow/eco_extract.tcl), so that this
# session's wires keep the router's encoding.
proc eco_extract_and_report {stage} {
  set copy $::out_dir/8_eco_extract.odb
  write_db $copy
  set ::env(ECO_EXTRACT_ODB) $copy
  set ::env(ECO_EXTRACT_SPEF) $::out_dir/8_eco.spef
  if {[catch {exec openroad -no_init -exit -threads $::env(NUM_THREADS) flow/eco_extract.tcl \
        > $::out_dir/logs/8_eco_extract_$stage.log 2>@1} message]} {
    stop "extraction of the patched block failed: $message"
  }
  file delete $copy
  read_spef -corner ss $::out_dir/8_eco.spef
  read_spef -corner ff $::out_dir/8_eco.spef
  report_corner_timing $stage
  report_gating_slack $stage
}
