# eoc_top settings by stage

set design eoc_top
set partition_master eoc_partition

# floorplan
set channel_width 39.84
set aspect_ratio 3.0
set core_margin_x 4.80
set core_margin_y 3.78
set keepout_width_share 0.15
set keepout_height_share 0.40
set keepout_row_halo 2.4
set sram_halo_x 10.0
set sram_halo_y 5.04
set sram_gap 20.16
set sram_margin 19.2
set pin_layer Metal2
set pin_pitch 1.92
set keepout_pin_margin 20.0

# scan
set scan_enable_port scan_en

# clock tree and repair
# The lanes' shift budget counts from the mean of all registers, about 1 ns
# after the link registers' own tree. Padding them for it breaks their
# functional setup against link_clk, and the route stage's setup repair then
# strips the pads of other paths too, so shift hold repair leaves them out.
set shift_hold_skip_ports {link_data[*] link_check[*] link_frame}

# power grid
set rail_width 0.44
set band_strap_width 12.0
set channel_strap_width 14.0
set channel_strap_spacing 4.0
set feed_overlap 3.9
set topmetal2_strap_width 8.0
set topmetal2_strap_pitch 50.4
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 6.0

# routing
set signal_layers {Metal2 TopMetal1}
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set supply_pin_layer TopMetal2

# placement
set place_density 0.60
set place_timing_driven 1
set place_seed 1
set port_buffer sg13g2_buf_2
set clock_port_buffer sg13g2_buf_8

# speed grade
# A grade's own settings follow these and change only what they name.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source [file join [file dirname [info script]] settings_$::env(FLOW_GRADE).tcl]
}
