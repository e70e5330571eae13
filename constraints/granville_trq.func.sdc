# Granville-TRQ functional mode

# Times in ps, loads in fF (ASAP7 Liberty units)

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The RAM macro has a typical view only, so it gets twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Hold the test inputs at their functional values: scan shift off, reset
# synchronizers in use and RAM enables live.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports in_ready]
set_load 10 [get_ports out_*]
set_load 5 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# Group input, west: the parser abuts
set_input_delay {*}$clk_outside -max 500 [get_ports {in_valid in_first in_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {in_valid in_first in_data[*]}]
set_output_delay {*}$clk_outside -max 500 [get_ports in_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports in_ready]

# Group output, east: the entropy coder sits across the slice
set_input_delay {*}$clk_outside -max 625 [get_ports out_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports out_ready]
set_output_delay {*}$clk_outside -max 625 [get_ports {out_valid out_first out_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {out_valid out_first out_data[*]}]

# Fullness, north: the multiplex controller sits mid-chip
set_input_delay {*}$clk_outside -max 680 [get_ports {fullness_valid fullness_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {fullness_valid fullness_data[*]}]

# APB, north
set_input_delay {*}$apb_outside -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 4500 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Test ports, south: 40% of the period of their clock
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in scan_in\[$chain\]
  lappend clk_scan_out scan_out\[$chain\]
}
set_input_delay {*}$clk_outside -max 500 [get_ports [concat scan_en scan_mode $clk_scan_in]]
set_input_delay {*}$clk_outside -min 0 [get_ports [concat scan_en scan_mode $clk_scan_in]]
set_output_delay {*}$clk_outside -max 500 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and apb_rst_n are asynchronous and reach only the first stage of a
# two-flop synchronizer. Each has the budget of a test port, a one-period
# bound of the fastest clock that samples it, and no hold check.
set_input_delay {*}$clk_outside -max 500 [get_ports {rst_n apb_rst_n}]
set_input_delay {*}$clk_outside -min 0 [get_ports {rst_n apb_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB bridge crossing
# clk and apb_clk are asynchronous. Request and acknowledge levels pass
# through trq_sync, and the data held beside them is stable for at least two
# cycles of the receiving clock, so one clk period bounds every crossing path.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
