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
# Metal5 straps lie under the TopMetal1 straps, at their width, pitch and
# offset, and cross the rails. Horizontal Metal5 straps would run parallel to
# the rails, which the grid builder cannot join (PDN-0179). The builder draws
# straps in the layer's preferred direction, so Metal5 is turned vertical
# while its core straps are defined and turned back at once, before the SRAM
# grids take their horizontal Metal5 straps.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
$metal5 setDirection VERTICAL
add_pdn_stripe -grid core -layer Metal5 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset $topmetal1_strap_offset

# SRAM gap
# Of the two straps nearest the middle of the gap between the SRAMs, only the
# eastern one crosses the gap's rows; the western one lies at the gap's edge.
# A strap of the western one's net runs halfway between them on both layers,
# so that the cells in the gap, which serve the top-facing pins and clk_ro's
# root, reach TopMetal1 directly and not over a long Metal5 strap.
set sram_boxes [lsort -integer -index 0 [lmap cell [get_cells -filter "ref_name == $sram_master" *] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  list [$box xMin] [$box xMax]
}]]
set gap_middle [expr {([lindex $sram_boxes 0 1] + [lindex $sram_boxes 1 0]) / 2.0 / $dbu - [$core xMin] / double($dbu)}]
set strap_step [expr {$topmetal1_strap_pitch / 2.0}]
set west_strap [expr {int(floor(($gap_middle - $topmetal1_strap_offset) / $strap_step))}]
set gap_net [expr {$west_strap % 2 == 0 ? "VSS" : "VDD"}]
set gap_offset [format %.2f [expr {$topmetal1_strap_offset + ($west_strap + 0.5) * $strap_step}]]
add_pdn_stripe -grid core -layer Metal5 -nets $gap_net -width $topmetal1_strap_width \
  -pitch $topmetal1_strap_pitch -offset $gap_offset -number_of_straps 1
$metal5 setDirection HORIZONTAL
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset $topmetal1_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -nets $gap_net -width $topmetal1_strap_width \
  -pitch $topmetal1_strap_pitch -offset $gap_offset -number_of_straps 1
puts [format "SRAM gap: %s strap at x %.2f um" $gap_net [expr {[$core xMin] / double($dbu) + $gap_offset}]]
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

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
