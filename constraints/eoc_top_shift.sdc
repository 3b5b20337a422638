# Top level, scan shift

# Clocks
create_clock -name clk_scan -period 50.0 [get_ports clk_scan]
foreach partition {0 1 2 3} {
  create_generated_clock -name p${partition}_mx_clk -source [get_ports clk_scan] -divide_by 1 [get_ports p${partition}_mx_clk]
}
create_generated_clock -name link_clk -source [get_ports clk_scan] -divide_by 1 -invert [get_ports link_clk]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Test mode selects clk_scan at the three clock roots and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift holds the scan enable at 1.
set_case_analysis 1 [get_ports scan_en]
# The functional clock pads are idle while test mode selects clk_scan.
set_case_analysis 0 [get_ports {clk_bx clk_ro clk_link}]

set bx_clock clk_scan
set ro_clock clk_scan
set link_clock clk_scan
# The matrix ports reach only data pins that shift bypasses, so here they
# count from the registers' mean clock.
set matrix_by_pin 0
# link_clk is clk_scan inverted here, so the lanes count from the registers'
# mean clock. The tester strobes them in the middle of the 50 ns scan period,
# so they may change up to 2 ns before that mean edge, where the shorter
# clk_link tree launches them.
set link_by_pin 0
set lane_hold 2.0
# The tester strobes the timestamp in the middle of the 50 ns scan period,
# so it may change up to 2 ns before the mean clock edge: the clk_bx tree
# that launches it is shorter than the mean of all registers' clocks.
set timestamp_hold 2.0
source [file join [file dirname [info script]] eoc_top_ports.sdc]

# Scan chains and resets from the tester
set tester_inputs [get_ports {scan_in[*] rst_bx_n rst_ro_n rst_link_n}]
set_input_delay {*}$ro_registers -max 10.0 $tester_inputs
set_input_delay {*}$ro_registers -min 1.0 $tester_inputs
set_output_delay {*}$ro_registers -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$ro_registers -min 0.0 [get_ports {scan_out[*]}]
