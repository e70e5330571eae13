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
read_db $out_dir/8_eco_fix.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_parasitics

# Stub every RAM pin that drives no load. The GDS keeps the RAM's LEF pins,
# 36 nm of M4 each, and the router draws nothing onto a pin whose net has no
# load, so such a pin alone breaks the kit deck's M4.W.5.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set pitch [$m4 getPitch]
set half_width [expr {[$m4 getWidth] / 2}]

# Take the stub length from the technology LEF's minimum area, which the
# router keeps, and the deck's M4.W.5 of 44 nm (the design rule manual
# gives 24 nm) as the floor where a neighbour leaves less room. Ahead of a
# line end the LEF keeps 48 nm clear, more than the deck's 40 nm.
set full_length [expr {int(ceil([$m4 getArea] * [dbu 1] * [dbu 1] / [$m4 getWidth]))}]
set least_length [dbu 0.044]
set end_space [dbu 0.048]
set tip_space [dbu 0.040]
set run_length [dbu 0.044]
set side_space [$m4 getSpacing]

# Find the macros and the strips along their edges
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set margin [dbu 1.0]
set strips {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend strips [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}

# Sort M4 shapes near the macros into buckets of one track pitch. A stub's
# entry holds only its net, since its length may still change.
set buckets [dict create]
set stub_boxes [dict create]
proc add_m4_shape {owner x0 y0 x1 y1 {entry ""}} {
  if {$entry eq ""} {
    set entry [list $owner $x0 $y0 $x1 $y1]
  }
  foreach strip $::strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {$x1 >= $sx0 && $x0 <= $sx1 && $y1 >= $sy0 && $y0 <= $sy1} {
      for {set k [expr {$y0 / $::pitch}]} {$k <= $y1 / $::pitch} {incr k} {
        dict lappend ::buckets $k $entry
      }
      return
    }
  }
}

proc add_via_shapes {owner via x y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::m4} {
      add_m4_shape $owner [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

proc bucket_shapes {k} {
  set shapes {}
  if {[dict exists $::buckets $k]} {
    foreach entry [dict get $::buckets $k] {
      if {[llength $entry] == 1} {
        set entry [list $entry {*}[dict get $::stub_boxes $entry]]
      }
      lappend shapes $entry
    }
  }
  return $shapes
}

# Collect routed wires, supply wires and ports on M4
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          add_via_shapes $net $via {*}[$shape getViaXY]
        } elseif {[$shape getTechLayer] eq $m4} {
          add_m4_shape $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        add_via_shapes $net $via {*}[$box getViaXY]
      } elseif {[$box getTechLayer] eq $m4} {
        add_m4_shape $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m4} {
          add_m4_shape $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}

# Find the macro pins whose net has no other pin. The router draws nothing
# for such a net, so its LEF pin stands alone. Every other macro pin is an
# obstacle for the stubs.
set unreached {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      stop "$name has no net to carry a stub"
    }
    set box [$iterm getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      if {[$net getWire] ne "NULL"} {
        stop "$name drives no load, yet its net [$net getName] has a wire"
      }
      lappend unreached [list $name $inst $net $x0 $y0 $x1 $y1]
    } else {
      add_m4_shape $net $x0 $y0 $x1 $y1
    }
  }
}

# Place each stub against the macro edge on the pin's own track, pointing
# away from the macro as the router's wires do
set stubs {}
foreach pin $unreached {
  lassign $pin name inst net x0 y0 x1 y1
  set outline [$inst getBBox]
  if {$x1 == [$outline xMax]} {
    set direction 1
    set inner $x0
  } elseif {$x0 == [$outline xMin]} {
    set direction -1
    set inner $x1
  } else {
    stop "$name lies on no east or west edge of its macro"
  }
  lappend stubs [list $name $inst $net $direction $inner [expr {($x0 + $x1) / 2}] $y0 $y1]
  set far [expr {$inner + $direction * $full_length}]
  dict set stub_boxes $net [list [expr {min($inner, $far)}] $y0 [expr {max($inner, $far)}] $y1]
  add_m4_shape $net {*}[dict get $stub_boxes $net] $net
}

# List the deck's M4 spacing rules that a stub breaks, and any macro
# outline that it enters beyond its own pin, since the RAM's M4 obstruction
# covers its whole outline
proc stub_problems {net own x0 y0 x1 y1 direction} {
  set problems {}
  set beside [dict create]
  for {set k [expr {$y0 / $::pitch - 1}]} {$k <= $y1 / $::pitch + 1} {incr k} {
    foreach shape [bucket_shapes $k] {
      lassign $shape owner sx0 sy0 sx1 sy1
      if {$owner eq $net} continue
      set dy [expr {max($sy0 - $y1, $y0 - $sy1)}]
      set dx [expr {max($sx0 - $x1, $x0 - $sx1)}]
      if {$dy < 0 && $dx < $::end_space} {
        lappend problems "[$owner getName] $dx nm along the track"
      } elseif {$dy >= 0 && $dy < $::side_space && $dx < 0} {
        lappend problems "[$owner getName] $dy nm across the track"
      } elseif {$dy >= $::side_space && $dy < $::pitch} {
        dict lappend beside [list $owner [expr {$sy0 > $y0}]] [list $sx0 $sx1]
      }
    }
  }

  # Merge a neighbour's shapes on the next track before judging tip-to-tip
  # spacing (M4.S.3) and parallel run (M4.S.5)
  dict for {key spans} $beside {
    set merged {}
    foreach span [lsort -integer -index 0 [lsort -unique $spans]] {
      lassign $span sx0 sx1
      if {[llength $merged] && $sx0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $sx1)}]
      } else {
        lappend merged $span
      }
    }
    foreach span $merged {
      lassign $span sx0 sx1
      set dx [expr {max($sx0 - $x1, $x0 - $sx1)}]
      set run [expr {min($x1, $sx1) - max($x0, $sx0)}]
      if {$dx >= 0 && $dx < $::tip_space} {
        lappend problems "[[lindex $key 0] getName] $dx nm tip to tip"
      } elseif {$dx < 0 && $run < $::run_length} {
        lappend problems "[[lindex $key 0] getName] $run nm of parallel run"
      }
    }
  }

  set outline [$own getBBox]
  set outer_x0 [expr {$direction > 0 ? [$outline xMax] : $x0}]
  set outer_x1 [expr {$direction > 0 ? $x1 : [$outline xMin]}]
  foreach inst $::macros {
    set box [$inst getBBox]
    if {[$box xMin] < $outer_x1 && $outer_x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend problems "inside [$inst getName]"
    }
  }
  return $problems
}

# Shorten a stub that crowds a neighbour, down to the deck's floor
set short 0
foreach stub $stubs {
  lassign $stub name inst net direction inner center y0 y1
  for {set length $full_length} {$length >= $least_length} {incr length -1} {
    set far [expr {$inner + $direction * $length}]
    dict set stub_boxes $net [list [expr {min($inner, $far)}] $y0 [expr {max($inner, $far)}] $y1]
    set problems [stub_problems $net $inst {*}[dict get $stub_boxes $net] $direction]
    if {![llength $problems]} break
    if {$length == $full_length} {
      set first_problems $problems
    }
  }
  if {[llength $problems]} {
    stop "no stub on $name clears its neighbours: [join $problems {, }]"
  }
  if {$length < $full_length} {
    puts "stub: $name held to $length nm by [join $first_problems {, }]"
    incr short
  }
}

# Check every stub again with all lengths settled, then draw them
set encoder [odb::dbWireEncoder]
set lengths {}
foreach stub $stubs {
  lassign $stub name inst net direction inner center y0 y1
  lassign [dict get $stub_boxes $net] x0 y0 x1 y1
  set problems [stub_problems $net $inst $x0 $y0 $x1 $y1 $direction]
  if {[llength $problems]} {
    stop "stub on $name: [join $problems {, }]"
  }
  set far [expr {$direction > 0 ? $x1 : $x0}]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m4 ROUTED
  $encoder addPoint $center [expr {($y0 + $y1) / 2}]
  $encoder addPoint [expr {$far - $direction * $half_width}] [expr {($y0 + $y1) / 2}]
  $encoder end
  lappend lengths [expr {$x1 - $x0}]
}
set lengths [lsort -integer $lengths]
puts "finish: [llength $stubs] macro pins on nets of their own, each given an M4 stub of its own net, [lindex $lengths 0] to [lindex $lengths end] nm ($short held short of $full_length nm by a neighbour)"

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
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
}
puts [format "finish: %d cells, %.1f um2 of cells" $cells $cell_area]
