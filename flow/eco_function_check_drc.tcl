# Granville-TRQ: the router's checker in tiles along the wires, for the
# checker passes, ECO fix and last stage of both releases' ECOs
#
# The first checker session (flow/eco_check_drc.tcl) checks a box over
# each changed net's pins, merged where boxes overlap. The netlist change's
# nets run from the bridge to rate control, their boxes merged into one over
# most of the core's west half, and that session ran out of memory at
# 33.6 GB (killed by the kernel, run r23), and release 1.1's 174 changed
# nets took it to 46.3 GB and about 1,500 s a pass (run r28). Here the
# checked area is the set of 5 um tiles that a changed net's wires and
# pins reach, each widened by 1 um,
# checked a row of tiles at a time, and the markers are read by the same
# rule: only those on a changed net's shapes count.
source flow/common.tcl
source flow/eco_route.tcl
read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]
set nets [dict create]
set file [open $::env(ECO_CHECK_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "eco_check_drc: net $name not found"
  }
  dict set nets $name $net
}
close $file

# Mark the tiles that each net's shapes reach
set tile [dbu 5.0]
set margin [dbu 1.0]
set marked_tiles [dict create]
proc mark_box {x0 y0 x1 y1} {
  set tile $::tile
  for {set i [expr {($x0 - $::margin) / $tile}]} {$i <= ($x1 + $::margin) / $tile} {incr i} {
    for {set j [expr {($y0 - $::margin) / $tile}]} {$j <= ($y1 + $::margin) / $tile} {incr j} {
      dict set ::marked_tiles $j $i 1
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      mark_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

# Join the marked tiles of each row into runs of up to eight tiles
set boxes {}
set tile_count 0
foreach j [lsort -integer [dict keys $marked_tiles]] {
  set columns [lsort -integer [dict keys [dict get $marked_tiles $j]]]
  incr tile_count [llength $columns]
  set start [lindex $columns 0]
  set last $start
  foreach i [concat [lrange $columns 1 end] [list ""]] {
    if {$i ne "" && $i == $last + 1 && $i - $start < 8} {
      set last $i
      continue
    }
    lappend boxes [list [expr {$start * $tile}] [expr {$j * $tile}] [expr {($last + 1) * $tile}] [expr {($j + 1) * $tile}]]
    set start $i
    set last $i
  }
}
puts [format "eco_route: checker: %d tiles of %.0f um in %d boxes around %d changed nets" \
  $tile_count [microns $tile] [llength $boxes] [dict size $nets]]

# Check each box and keep the markers on a changed net's shapes
set marked [dict create]
set marker_boxes {}
set seen [dict create]
set markers 0
set counted 0
set all [open $::env(ECO_CHECK_REPORT) w]
set part $::env(ECO_CHECK_REPORT).part
foreach box $boxes {
  drt::check_drc -box $box -output_file $part
  set file [open $part]
  set text [read $file]
  close $file
  file delete $part
  foreach chunk [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp -line {^\s*srcs:(.*)$} $chunk -> names]} {
      stop "eco_check_drc: a checker marker without sources: $chunk"
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $chunk -> bx0 by0 bx1 by1 blayer]} {
      stop "eco_check_drc: a checker marker without a box: $chunk"
    }
    # Count a marker on the border of two boxes once
    set key [list $blayer $bx0 $by0 $bx1 $by1 $names]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    puts -nonewline $all "violation type:$chunk"
    incr markers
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
      lappend marker_boxes [list $blayer $bx0 $by0 $bx1 $by1]
    }
  }
}
close $all
puts "eco_route: checker: $markers markers in [llength $boxes] boxes around [dict size $nets] changed nets, $counted on a changed net's shapes, naming [dict size $marked] nets"

set file [open $::env(ECO_CHECK_MARKED) w]
foreach name [dict keys $marked] {
  puts $file "net $name"
}
foreach box $marker_boxes {
  puts $file "box $box"
}
close $file
