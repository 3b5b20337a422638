# eoc_top global placement, port buffers, buffering and legalization

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
set partition_views [required_env FLOW_PARTITION_VIEWS]
load_stage $results pdn slow $partition_views/${partition_master}_slow.lib
read_sdc_strict [required_env FLOW_SDC]
set_wire_values
check_constraints $results/reports/place_check_setup.rpt

# global placement
set options [list -density $place_density -random_seed $place_seed -routability_driven]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

# port buffers
# Each port that switches gets a buffer at its pin. A matrix port lies on a
# partition's own pin, whose buffer stands inside the partition, so its net
# is kept as it is. clk_scan is held at 0 in these constraints, but it is
# the test modes' clock and runs to all three clock muxes, so its buffer is
# a strong one.
set block [ord::get_db_block]
set matrix_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$pin xMin] >= [$box xMin] && [$pin xMax] <= [$box xMax]
      && [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMax]} {
    $net setDoNotTouch 1
    incr matrix_nets
  }
}
puts "matrix nets kept as they are: $matrix_nets"

estimate_parasitics -placement
set inserted [buffer_every_port $port_buffer [dict create clk_scan $clock_port_buffer]]
puts "ports buffered by insert_buffer: $inserted"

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
