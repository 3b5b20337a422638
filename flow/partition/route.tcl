# eoc_partition global route, repair on routes, antennas, detailed route

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
set sdc [required_env FLOW_SDC]
file mkdir $results/reports

read_db [required_file $results/cts.odb]
define_corners slow fast
foreach corner {slow fast} {
  lassign [dict get $corners $corner] cell_suffix sram_suffix
  read_liberty -corner $corner [required_file $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
  read_liberty -corner $corner [required_file $sram_dir/lib/${sram_master}_$sram_suffix.lib]
}
set ::clock_tree_built 1
read_sdc_strict $sdc
set_wire_values

set block [ord::get_db_block]
set hold_margin 0.1
set diode sg13g2_antennanp

# global route
# Crowding Metal2 slows detailed routing most, so it keeps two thirds of its
# tracks free in the global route, Metal3 half. Overflow that no free track
# can take stops the stage here, before any detailed routing.
set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex $signal_layers end] 0.15
global_route -congestion_report_file $results/reports/route_congestion.rpt

# antennas
# Diodes go in on the global routes; the detailed router cures what is left.
global_route -start_incremental
repair_antennas $diode -ratio_margin 30
detailed_placement
global_route -end_incremental

# repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
# A product that meets its clock with time to spare but fills its rows first
# gives the spare slack back for area, and the repairs below restore setup
# and hold.
if {[info exists recover_power] && $recover_power > 0} {
  repair_timing -recover_power $recover_power
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
set channel [open $results/reports/route_hold_cells.txt w]
puts $channel [join $hold_cells "\n"]
close $channel
share_sram_ties
detailed_placement
global_connect
global_route -end_incremental
check_placement -verbose -report_file_name $results/reports/route_placement.rpt
estimate_parasitics -global_routing
report_slack $results/reports/route_global_timing.rpt

# detailed route
detailed_route -output_drc $results/reports/route_drc.rpt -or_seed 1 -verbose 1
set violations [check_antennas -report_file $results/reports/route_antenna.rpt]
puts "antenna violations after detailed route: $violations"

check_supply_pins
save_stage $results route

# timing on the routed wires
extract_routed_parasitics $results/parasitics/route
report_slack $results/reports/route_timing.rpt
