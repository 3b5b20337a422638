# Partition, functional mode

# Clocks
create_clock -name clk_ro -period 8.474 [get_ports clk_ro]
create_clock -name clk_bx -period 25.0 [get_ports clk_bx]
create_generated_clock -name mx_clk -source [get_ports clk_ro] -divide_by 1 [get_ports mx_clk]
set_clock_uncertainty -setup 0.255 [get_clocks {clk_ro mx_clk}]
set_clock_uncertainty -setup 0.75 [get_clocks clk_bx]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Functional mode runs with test mode off.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Scan data is idle in functional mode and is timed in shift and capture.
set_case_analysis 0 [get_ports {scan_in[*]}]

set ro_clock clk_ro
set bx_clock clk_bx
set matrix_clock mx_clk
source [file join [file dirname [info script]] eoc_partition_ports.sdc]
