# New cells placed around the locked release, touched nets routed again

source [file dirname [info script]]/common.tcl

set results [required_env FLOW_RESULTS]
eco_load $results/cones.odb slow
set ::clock_tree_built 1
read_sdc_strict [required_env FLOW_SDC]
set_wire_values

set block [ord::get_db_block]
set release [start_cells $results/reports/start_cells.tsv]
set touched [read_lines $results/reports/cones_nets.txt]

remove_fillers

routing_layers
start_route_edit $touched
set before [net_terms]

legalize_edit $release $results/reports/route_placement.rpt

# route
set nets [lsort -unique [concat $touched [changed_nets $before [net_terms]]]]
puts "ECO: [destroy_wires $nets] wires taken out of [llength $nets] nets"
global_route -end_incremental
route_edit $results/reports/route_drc.rpt
repair_edit_antennas $release $results/reports/route_drc.rpt $results/reports/route_placement.rpt

check_supply_pins
write_lines $results/reports/route_nets.txt $nets
save_stage $results route
