# eoc_top power grid: TopMetal2 across, TopMetal1 in the bands and channels

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
set partition_views [required_env FLOW_PARTITION_VIEWS]
load_stage $results scan slow $partition_views/${partition_master}_slow.lib

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supply_pins
set_voltage_domain -power VDD -ground VSS

# core grid
# The horizontal TopMetal2 straps alone could not carry current north from
# the south edge, so vertical TopMetal1 straps run through the bands and up
# the channels. Their pitch divides the partition pitch, which puts one
# VDD and VSS pair in the middle of every channel. Offsets count from the
# core's west edge.
set block [ord::get_db_block]
set partition [[ord::get_db] findMaster $partition_master]
set column_pitch [expr {[$partition getWidth] / 1e3 + $channel_width}]
set topmetal1_pitch [expr {round($column_pitch / $topmetal1_straps_per_column / 0.005) * 0.005}]
set pair_width [expr {2 * $topmetal1_strap_width + $topmetal1_strap_spacing}]
set first_channel_centre [expr {$column_pitch - $channel_width / 2.0 - $core_margin_x}]
set topmetal1_offset [expr {round(fmod($first_channel_centre - $pair_width / 2.0, $topmetal1_pitch) / 0.005) * 0.005}]

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -spacing $topmetal1_strap_spacing \
  -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_strap_width -pitch $topmetal2_strap_pitch \
  -offset $topmetal2_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# The TopMetal2 straps cross each partition and drop onto its TopMetal1
# supply pins.
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# derandomizer SRAMs
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $results/reports/pdn_failed_vias.rpt

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/reports/pdn_$net.rpt
}

save_stage $results pdn
