# Granville-TRQ: a checker pass, ECO fix pass or last-stage round with
# tiled boxes, in release 1.1's ECO (flow/backend.mk) and release 1.2's
# (flow/eco_function.mk)
#
# Runs the pass script, ECO_PASS_SCRIPT (flow/eco_drc.tcl, flow/eco_fix.tcl
# or flow/eco_function_last.tcl), unchanged, except that its checker session is
# flow/eco_function_check_drc.tcl, which checks tiles along the changed
# nets' wires instead of boxes over their pins. Its detailed route stops
# after ECO_ROUTE_ITERATIONS iterations (flow/backend.mk).

# Point the checker at the tiled session once flow/eco_route.tcl is read
rename source tcl_source
proc source {file} {
  uplevel 1 [list tcl_source $file]
  if {$file ne "flow/eco_route.tcl"} {
    return
  }
  set body [info body eco_check_drc_saved]
  set tiled [string map {flow/eco_check_drc.tcl flow/eco_function_check_drc.tcl} $body]
  if {$tiled eq $body} {
    error "eco_function_pass: eco_check_drc_saved no longer runs flow/eco_check_drc.tcl"
  }
  proc ::eco_check_drc_saved [info args eco_check_drc_saved] $tiled
  puts "eco_function_pass: the checker runs in tiles (flow/eco_function_check_drc.tcl)"
}

source $::env(ECO_PASS_SCRIPT)
