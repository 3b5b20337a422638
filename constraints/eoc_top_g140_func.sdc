# Top level, functional mode of the 140 MHz grade (G140)

# Clocks
create_clock -name clk_bx -period 25.0 [get_ports clk_bx]
create_clock -name clk_ro -period 7.142 [get_ports clk_ro]
create_clock -name clk_link -period 10.0 [get_ports clk_link]
foreach partition {0 1 2 3} {
  create_generated_clock -name p${partition}_mx_clk -source [get_ports clk_ro] -divide_by 1 [get_ports p${partition}_mx_clk]
}
create_generated_clock -name link_clk -source [get_ports clk_link] -divide_by 1 -invert [get_ports link_clk]
set_clock_uncertainty -setup 0.75 [get_clocks clk_bx]
set_clock_uncertainty -setup 0.215 [get_clocks {clk_ro p*_mx_clk}]
set_clock_uncertainty -setup 0.30 [get_clocks {clk_link link_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Functional mode runs with test mode off, so the clock muxes pass the pads.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Scan data is idle in functional mode and is timed in shift and capture.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The scan clock is idle in functional mode.
set_case_analysis 0 [get_ports clk_scan]

set bx_clock clk_bx
set ro_clock clk_ro
set link_clock clk_link
set matrix_by_pin 1
set link_by_pin 1
set lane_hold -1.0
set timestamp_hold 0.0
source [file join [file dirname [info script]] eoc_top_ports.sdc]

# Scan chains end on clk_ro registers. In functional mode the outputs carry no
# data, so they get a plain budget on that clock.
set_output_delay {*}$ro_registers -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$ro_registers -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Resets are asserted asynchronously and released through a two-stage synchronizer of their own clock.
# The grade's bound of 7.0 ns keeps a release within one clk_ro cycle at every synchronizer.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_bx_n rst_ro_n rst_link_n}]
# The reset synchronizers take the place of a hold check on the reset pads.
set_false_path -hold -from [get_ports {rst_bx_n rst_ro_n rst_link_n}]

# Crossings
# clk_bx to clk_ro carries the crossing FIFO's entries and Gray write pointer, the
# held configuration word and its toggle, all read behind synchronizers. The
# pointer moves at most once a 25 ns crossing, so the grade's 7.0 ns bound
# holds with room to spare.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_bx] -to [get_clocks clk_ro]
# No hold check from clk_bx to clk_ro, as the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_bx] -to [get_clocks clk_ro]
# clk_ro to clk_bx carries only the crossing FIFO's Gray read pointer into its synchronizers.
# The pointer can move every 7.142 ns clk_ro cycle, so its bits must arrive
# within 7.0 ns of each other.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_ro] -to [get_clocks clk_bx]
# No hold check from clk_ro to clk_bx, as the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks clk_bx]
# clk_ro to clk_link passes only through the derandomizer's Gray pointers and synchronizers.
# The write pointer can move every 7.142 ns clk_ro cycle, so its bits must
# arrive within 7.0 ns of each other, or clk_link could sample a pointer
# that was never written.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_ro] -to [get_clocks clk_link]
# No hold check from clk_ro to clk_link, as the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks clk_link]
# clk_link to clk_ro passes only through the derandomizer's Gray pointers and synchronizers.
# The read pointer moves at most once in two 10 ns clk_link cycles; the
# grade's 7.0 ns bound holds every crossing.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_ro]
# No hold check from clk_link to clk_ro, as the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_ro]
