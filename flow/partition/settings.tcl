# eoc_partition settings by stage

set design eoc_partition

# floorplan
set utilization 0.52
# At its row cap a product may go up to the top of the 51% to 53% window
# that the routed partition must meet.
set utilization_ceiling 0.53
# Routed standard-cell area over the synthesized area with scan flops: the
# clock trees, timing and design repair, port and hold buffers (Partition
# outline in the implementation plan).
set layout_growth 1.063
set sram_gap 80.0
set core_margin_x 4.80
set core_margin_y 3.78
set sram_halo_x 10.0
set sram_halo_y 5.04
set matrix_pin_layer Metal2
set matrix_pin_pitch 1.44
set south_pin_layers {Metal2 Metal4}
set south_pin_pitch 0.48

# scan
set scan_enable_port scan_en

# clock tree and repair
set shift_hold_skip_ports {}
# Most that the clk_bx registers may lead the clk_ro registers' mean at the
# slow corner. Each delay buffer at their root takes about 0.12 ns of the
# lead and adds as much to the clk_bx insertion over both levels, so 1.25 ns
# keeps about 0.2 ns to both limits.
set bx_lag 1.25

# power grid
# Metal5 and TopMetal1 straps both run vertically over the rows, each Metal5
# strap under a TopMetal1 strap of its net at the same width, pitch and
# offset. The SRAM grids keep horizontal Metal5 straps.
set rail_width 0.44
set topmetal1_strap_width 2.20
set topmetal1_strap_pitch 75.60
set topmetal1_strap_offset 13.60
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 6.0

# routing
set signal_layers {Metal2 Metal5}
set grid_layers {Metal1 Metal5 TopMetal1}
set supply_pin_layer TopMetal1

# placement
set place_density 0.62
set place_timing_driven 1
set place_seed 1
set port_buffer sg13g2_buf_2
set matrix_port_buffer sg13g2_buf_1
set matrix_ack_buffer sg13g2_dlygate4sd3_1
set matrix_band_fill 0.7
# Cells of the trees of the reset and the scan enable, each with the longest
# half-perimeter of its loads in um. Longer reaches for the smaller cells
# left the upper nets open to crosstalk.
set wide_net_cells {sg13g2_buf_1 120 sg13g2_buf_2 250 sg13g2_buf_4 400 sg13g2_buf_8 700 sg13g2_buf_16 inf}

# speed grade
# A grade's own settings follow these and change only what they name.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source [file join [file dirname [info script]] settings_$::env(FLOW_GRADE).tcl]
}
