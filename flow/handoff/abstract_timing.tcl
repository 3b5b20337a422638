# eoc_top over the partition's timing model in one mode at one corner, with
# the top's routed netlist and parasitics, to set beside flat timing

source [file dirname [info script]]/../../scripts/load_flat.tcl
set mode [required_env HANDOFF_MODE]
set corner [required_env HANDOFF_CORNER]
set work [required_env HANDOFF_WORK]
file mkdir $work
if {![dict exists $corners $corner]} {
  fail "no corner $corner"
}

read_kit_lefs [required_env HANDOFF_PARTITION_LEF]
read_corner_libraries $corner [required_env HANDOFF_PARTITION_LIB]
read_verilog [required_file [required_env HANDOFF_NETLIST]]
link_design eoc_top
read_spef [required_file [required_env HANDOFF_SPEF]]

# The same constraints as the flat timing check, read as after the tree
set ::clock_tree_built 1
read_sdc_strict [required_file [required_env HANDOFF_SDC]]
set_propagated_clock [all_clocks]

require_parasitics $work

set report $work/timing.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
puts [format "abstract timing %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
  $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
