# eoc_partition views for the top: abstract LEF, or a Liberty model of one corner

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
set view [required_env FLOW_VIEW]
if {$view ne "lef" && ![dict exists $corners $view]} {
  fail "FLOW_VIEW is lef or one of [dict keys $corners], not $view"
}

# Each timing model is written in a session of its own corner. With several
# corners loaded, every model takes the slow corner's clock to output.
set corner [expr {$view eq "lef" ? "slow" : $view}]
load_stage $results place $corner

if {$view eq "lef"} {
  # Every layer in use is closed over the die, so the top routes in its
  # channels and bands and meets the partition only at its pins.
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  exit 0
}

# The model would count the ports' driving cell into every arc, so
# set_driving_cell is left out of the constraints here.
rename ::set_driving_cell ::unused_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc_strict [required_env FLOW_SDC]
rename ::set_driving_cell {}
rename ::unused_set_driving_cell ::set_driving_cell

set_wire_values
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view $results/${design}_$view.lib
