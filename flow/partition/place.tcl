# eoc_partition global placement, buffering and legalization

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
load_stage $results pdn slow
read_sdc_strict [required_env FLOW_SDC]
set_wire_values
check_constraints $results/reports/place_check_setup.rpt

# global placement
set options [list -density $place_density -random_seed $place_seed -routability_driven]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

# buffering and legalization
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# checks
check_placement -verbose -report_file_name $results/reports/place_placement.rpt
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/reports/place_$net.rpt
}

# timing at the slow corner
estimate_parasitics -placement
report_slack $results/reports/place_timing.rpt

save_stage $results place
