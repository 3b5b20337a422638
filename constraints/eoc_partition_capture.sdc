# Partition, scan capture

# Clocks
# The top drives clk_scan into both clock ports in test mode.
create_clock -name clk_scan -period 50.0 [get_ports {clk_ro clk_bx}]
create_generated_clock -name mx_clk -source [get_ports clk_ro] -master_clock clk_scan -divide_by 1 [get_ports mx_clk]
set_clock_uncertainty -setup 1.5 [get_clocks {clk_scan mx_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Test mode selects the scan clock and the direct resets.
set_case_analysis 1 [get_ports test_mode]
# Capture holds the scan enable at 0.
set_case_analysis 0 [get_ports scan_en]

set ro_clock clk_scan
set bx_clock clk_scan
set matrix_clock mx_clk
# The tester strobes the timestamp in the middle of the 50 ns scan period,
# so it may change up to 2 ns before the mean clock edge: the clk_bx tree
# that launches it is shorter than the mean of all registers' clocks.
set timestamp_hold 2.0
source [file join [file dirname [info script]] eoc_partition_ports.sdc]

# Scan chains
set_input_delay {*}$ro_registers -max 4.2 [get_ports {scan_in[*]}]
set_input_delay {*}$ro_registers -min 0.3 [get_ports {scan_in[*]}]
