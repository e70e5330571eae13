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
# again, so its routing is exactly what it was. Held nets lose their global
# route guides, which nothing after the detailed route reads.

# Hold every signal net that is not in the dict named by `changed_var`
# (name -> dbNet) and returns the held nets. A net that joins two pins or
# more and has no wire joins the changed nets: the incremental global router
# removes the wires of the nets of every cell swapped while it runs (run
# r15's first ECO lost ten clock nets so).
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
    # guides of a net that it does not route (DRT-0218). Nothing after the
    # detailed route reads them.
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
