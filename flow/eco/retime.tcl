# Setup repair of the ECO's new cells on the repaired database, timed on
# sign-off's parasitics. The repair stage keeps every cell where it stands,
# and the patch's cones, placed at the centroids of their pins, can then
# miss by wire alone. Here the release's cells are locked and held, the new
# cells' places are improved for wire length, and then they may move along
# their late paths and take other sizes and buffers.
# The stage reads the repaired database of an earlier folder and leaves its
# own as the repaired database of this one, with the reports that the finish
# stage reads.

source [file dirname [info script]]/common.tcl

set results [required_env FLOW_RESULTS]
set from [required_env ECO_RETIME_FROM]
file mkdir $results/reports
foreach report {start_cells.tsv route_nets.txt} {
  file copy -force [required_file $from/reports/$report] $results/reports/$report
}

eco_load $from/repair.odb {slow fast}
time_modes $results/parasitics 1
report_scenes $results/reports/retime_before_slack.tsv

set block [ord::get_db_block]
set release [start_cells $results/reports/start_cells.tsv]
set before [net_terms]
routing_layers
global_route -start_incremental

# repair
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
improve_placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
report_scenes $results/reports/retime_after_slack.tsv

legalize_edit $release $results/reports/retime_placement.rpt

# route
set nets [changed_nets $before [net_terms]]
puts "ECO: [destroy_wires $nets] wires taken out of [llength $nets] nets"
global_route -end_incremental
route_edit $results/reports/retime_drc.rpt
repair_edit_antennas $release $results/reports/retime_drc.rpt $results/reports/retime_placement.rpt

check_supply_pins
write_lines $results/reports/repair_nets.txt \
  [lsort -unique [concat [read_lines [required_file $from/reports/repair_nets.txt]] $nets]]
save_stage $results repair
