# Granville-TRQ power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M1 and M2 follow the rows, M5 and M6 spread the supply, M7 joins M6 to M8,
# and M8 and M9 carry it from the bumps. Stacked vias from M5 straight to M8
# left V7 without its enclosure by M7 (V7.M7.EN.1, run r07), so M7 has
# straps of its own.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $::env(PDN_STRAP_M5) width spacing pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset 0.3
lassign $::env(PDN_STRAP_M6) width spacing pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset 0.513
lassign $::env(PDN_STRAP_M7) width spacing pitch
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset 5.0
lassign $::env(PDN_STRAP_M8) width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(PDN_STRAP_M9) width spacing pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset

# V6 and V8 cuts at the default pitch break the spacing rules, so the
# connections through them get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RAM grid
# M5 straps over each RAM join its M4 rails and reach the M6 straps above.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells $::env(RAM_MASTER) \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen

# Check the grid itself, since the standard cells are not placed yet
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result]} {
    stop "supply grid $net is not connected: $result"
  }
}
