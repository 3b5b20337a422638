# Partition, functional mode of the 140 MHz grade (G140)

# Clocks
create_clock -name clk_ro -period 7.142 [get_ports clk_ro]
create_clock -name clk_bx -period 25.0 [get_ports clk_bx]
create_generated_clock -name mx_clk -source [get_ports clk_ro] -divide_by 1 [get_ports mx_clk]
set_clock_uncertainty -setup 0.215 [get_clocks {clk_ro mx_clk}]
set_clock_uncertainty -setup 0.75 [get_clocks clk_bx]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Functional mode runs with test mode off.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Scan data is idle in functional mode and is timed in shift and capture.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Crossings
# The only path from clk_bx to clk_ro is a scan chain's step through its
# lockup latch into a clk_ro flop's scan input, which functional mode never
# uses. It keeps a crossing bound under the 7.142 ns clk_ro period, as every
# crossing of the grade does, with no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_bx] -to [get_clocks clk_ro]
# Hold between the asynchronous clocks is not defined.
set_false_path -hold -from [get_clocks clk_bx] -to [get_clocks clk_ro]

set ro_clock clk_ro
set bx_clock clk_bx
set matrix_clock mx_clk
set timestamp_hold 0.0
# Half the 7.142 ns period, less half the clk_ro skew, on each side of the
# partition's ports toward the top
set ro_port_budget 3.5
source [file join [file dirname [info script]] eoc_partition_ports.sdc]
