# Granville-TRQ ECO detailed route of the changed nets alone
#
# The detailed router of this OpenROAD, given a routed database with a few
# nets unrouted, routes the whole block again from the guides (run r14: track
# assignment of 424,061 wires and about 50 minutes an iteration for four
# changed nets). It leaves special nets alone and treats their wires as fixed
# shapes. So every routed net that the ECO did not change is held for the
# route: its wire is kept aside as the net's global wire, its shapes are
# copied into special wires, and the net is marked special. The router then
# sees only the changed nets. Afterwards each held net gets its wire back
# from the global wire, loses the copied special wires and is a signal net
# again, so its routing is exactly what it was, and its guides come back.

# Hold every signal net that is not in the dict named by `changed_var`
# (name -> dbNet) and returns the held nets. A net that joins two pins or
# more and has no wire joins the changed nets: the incremental global router
# removes the wires of the nets of every cell swapped while it runs (run
# r15's first ECO lost ten clock nets so).
set ::eco_guides [dict create]
proc eco_hold_nets {changed_var} {
  upvar 1 $changed_var changed
  set block [ord::get_db_block]
  set held {}
  set shapes 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    if {[llength [$net getSWires]] > 0} {
      stop "eco_route: signal net [$net getName] already has special wires"
    }
    if {[$net getGlobalWire] ne "NULL"} {
      stop "eco_route: net [$net getName] already has a global wire"
    }
    set wire [$net getWire]
    if {$wire eq "NULL" && [eco_pin_count $net] > 1} {
      dict set changed [$net getName] $net
      puts "eco_route: [$net getName] has no wire and is routed again"
      continue
    }
    if {$wire ne "NULL"} {
      set kept [odb::dbWire_create $net 1]
      $kept append $wire
      set swire [odb::dbSWire_create $net ROUTED]
      set itr [odb::dbWirePathItr]
      $itr begin $wire
      while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            set point [odb::dbWirePathShape_point_get $path_shape]
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
              [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
          incr shapes
        }
      }
      odb::dbWire_destroy $wire
    }
    # The router reads every net's guides, special or not, and stops on the
    # guides of a net that it does not route (DRT-0218). They are kept
    # aside and given back on release, so that a held net can be routed in
    # a later pass with the guides of the first global route.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides] > 0} {
      dict set ::eco_guides [$net getName] $guides
    }
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  puts "eco_route: [llength $held] nets held with $shapes shapes, [dict size $changed] nets to route"
  return $held
}

# Give each held net its own wire back and make it a signal net again
proc eco_release_nets {held} {
  set restored 0
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set kept [$net getGlobalWire]
    if {$kept ne "NULL"} {
      if {[$net getWire] ne "NULL"} {
        stop "eco_route: the router drew a wire on held net [$net getName]"
      }
      set wire [odb::dbWire_create $net]
      $wire append $kept
      odb::dbWire_destroy $kept
      incr restored
    }
    if {[dict exists $::eco_guides [$net getName]]} {
      foreach guide [dict get $::eco_guides [$net getName]] {
        lassign $guide layer via_layer x0 y0 x1 y1 congested term jumper
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $new setIsConnectedToTerm $term
        $new setIsJumper $jumper
      }
      dict unset ::eco_guides [$net getName]
    }
  }
  puts "eco_route: [llength $held] nets released, $restored wires restored"
}

# The size of every signal net's encoded wire (0 for none)
proc eco_wire_sizes {} {
  set sizes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    dict set sizes [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire length]}]
  }
  return $sizes
}

# Pins of a net: instance pins and ports
proc eco_pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# After the route: every held net's wire has its size from before, and every
# signal net that joins two pins or more has a wire.
proc eco_check_wires {before changed} {
  set after [eco_wire_sizes]
  set differ 0
  dict for {name size} $before {
    if {![dict exists $changed $name] && [dict get $after $name] != $size} {
      incr differ
      puts "eco_route: held net $name changed its wire from $size to [dict get $after $name] entries"
    }
  }
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [eco_pin_count $net] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
      puts "eco_route: net [$net getName] has no wire"
    }
  }
  if {$differ > 0 || $unrouted > 0} {
    stop "eco_route: $differ held nets changed and $unrouted nets of two pins or more are unrouted"
  }
  puts "eco_route: [dict size $before] signal nets checked, held wires unchanged, every net of two pins or more routed, [dict size $changed] routed again"
}

# The router's checker around the nets in the dict `nets` (name -> dbNet),
# every net a signal net again. A box of each net's pins, widened by 2 um,
# is checked; boxes that overlap are merged. Returns the signal nets named
# in the markers that touch a net of `nets` (name -> dbNet), leaves those
# markers' boxes (layer and um) in ::eco_marker_boxes, and writes every
# marker to `report`.
proc eco_check_drc {nets report} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  dict for {name net} $nets {
    set box {}
    foreach iterm [$net getITerms] {
      set b [[$iterm getInst] getBBox]
      set box [eco_box_union $box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set b [$pin getBBox]
        set box [eco_box_union $box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]
      }
    }
    if {$box ne {}} {
      lassign $box x0 y0 x1 y1
      lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  # Merge overlapping boxes until none overlap
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      set placed 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        set other [lindex $out $i]
        lassign $box ax0 ay0 ax1 ay1
        lassign $other bx0 by0 bx1 by1
        if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
          lset out $i [eco_box_union $box $other]
          set placed 1
          set merged 1
          break
        }
      }
      if {!$placed} {
        lappend out $box
      }
    }
    set boxes $out
  }
  set marked [dict create]
  set ::eco_marker_boxes {}
  set markers 0
  set counted 0
  set all [open $report w]
  set k 0
  foreach box $boxes {
    set part $report.$k
    drt::check_drc -box $box -output_file $part
    set file [open $part]
    set text [read $file]
    close $file
    file delete $part
    puts -nonewline $all $text
    incr markers [llength [regexp -all -inline -line {^\s*violation type:} $text]]
    # A marker counts only where one of its shapes is a changed net's:
    # markers among held nets alone were there before the ECO.
    foreach chunk [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
      if {![regexp -line {^\s*srcs:(.*)$} $chunk -> names]} {
        stop "eco_route: a checker marker without sources: $chunk"
      }
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $chunk -> bx0 by0 bx1 by1 blayer]} {
        stop "eco_route: a checker marker without a box: $chunk"
      }
      set found [dict create]
      set ours 0
      foreach src [regexp -all -inline {\S+} $names] {
        if {[regexp {^net:(.*)$} $src -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set found [$net getName] $net
            if {[dict exists $nets [$net getName]]} {
              set ours 1
            }
          }
        }
      }
      if {$ours} {
        incr counted
        set marked [dict merge $marked $found]
        lappend ::eco_marker_boxes [list $blayer $bx0 $by0 $bx1 $by1]
      }
    }
    incr k
  }
  close $all
  puts "eco_route: checker: $markers markers in [llength $boxes] boxes around [dict size $nets] changed nets, $counted on a changed net's shapes, naming [dict size $marked] nets"
  return $marked
}

proc eco_box_union {a b} {
  if {$a eq {}} {
    return $b
  }
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
}

# eco_check_drc on a saved copy of the database in a session of its own
# (flow/eco_check_drc.tcl). Returns the nets named and sets the boxes as
# eco_check_drc does.
proc eco_check_drc_saved {nets report} {
  set block [ord::get_db_block]
  set copy $::out_dir/8_eco_check.odb
  write_db $copy
  set names $::out_dir/8_eco_check_nets.txt
  set marked_file $::out_dir/8_eco_check_marked.txt
  set file [open $names w]
  foreach name [dict keys $nets] {
    puts $file $name
  }
  close $file
  file delete $marked_file
  set ::env(ECO_CHECK_ODB) $copy
  set ::env(ECO_CHECK_NETS) $names
  set ::env(ECO_CHECK_MARKED) $marked_file
  set ::env(ECO_CHECK_REPORT) $report
  set log $::out_dir/logs/8_eco_check_drc.log
  if {[catch {exec openroad -no_init -exit -threads $::env(NUM_THREADS) flow/eco_check_drc.tcl > $log 2>@1} message]
      || ![file exists $marked_file]} {
    stop "the router's checker around the changed nets failed ($log): $message"
  }
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[string match "eco_route: checker:*" $line]} {
      puts $line
    }
  }
  close $file
  set marked [dict create]
  set ::eco_marker_boxes {}
  set file [open $marked_file]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[regexp {^net (.*)$} $line -> name]} {
      dict set marked $name [$block findNet $name]
    } elseif {[regexp {^box (.*)$} $line -> box]} {
      lappend ::eco_marker_boxes $box
    } elseif {$line ne ""} {
      stop "eco_route: unread line from the checker: $line"
    }
  }
  close $file
  file delete $copy $names $marked_file
  return $marked
}
