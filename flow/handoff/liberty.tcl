# eoc_top timing model at one corner, over the partitions' own model of that
# corner

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../top/settings.tcl

set out [required_env HANDOFF_OUT]
set corner [required_env HANDOFF_CORNER]
if {![dict exists $corners $corner]} {
  fail "HANDOFF_CORNER is one of [dict keys $corners], not $corner"
}
file mkdir $out/lib

# One corner a session: with several loaded, the model takes the slow
# corner's clock to output, which hides hold misses further up.
read_db [required_file [required_env HANDOFF_LAYOUT]]
read_corner_libraries $corner [required_env HANDOFF_PARTITION_LIB]
read_spef [required_file [required_env HANDOFF_SPEF]]

# The model would count the ports' driving cell into every arc, so the
# constraints are read with set_driving_cell taken out.
set ::clock_tree_built 1
rename ::set_driving_cell ::held_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc_strict [required_env HANDOFF_SDC]
rename ::set_driving_cell {}
rename ::held_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $out/lib/${design}_$corner.lib
puts [format "%s at %s: setup worst slack %.3f ns, hold worst slack %.3f ns" $design $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
