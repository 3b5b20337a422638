# eoc_partition power grid: Metal1 rails, Metal5 and TopMetal1 straps, SRAM grids

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
load_stage $results scan slow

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
# The rails climb straight to the TopMetal1 straps, which become the
# partition's supply pins. Horizontal Metal5 straps over the rows would run
# parallel to the rails, and the grid builder cannot join those (PDN-0179), so
# Metal5 carries supply only over the SRAMs. The top's TopMetal2 straps give
# the horizontal direction.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset $topmetal1_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Metal5 straps cross each SRAM's vertical Metal4 bars (VDD!, VDDARRAY!,
# VSS!) and reach the TopMetal1 straps above.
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
