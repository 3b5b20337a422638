# Flat timing across both levels in one mode at one corner

source [file dirname [info script]]/load_flat.tcl
set mode [required_env CHECK_MODE]
set corner [required_env CHECK_CORNER]
set work [required_env CHECK_WORK]
file mkdir $work

load_flat
# The constraints are read as after the clock tree, so that port budgets count
# from the registers' mean clock arrival as sign-off takes them.
set ::clock_tree_built 1
read_sdc_strict [required_file [required_env CHECK_SDC]]
set_propagated_clock [all_clocks]

require_parasitics $work

# report
set report $work/$mode.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
report_check_types -violators -digits 3 >> $report
set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "%s flat timing %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
  $verdict $mode $corner $setup $setup_total $hold $hold_total]
if {$verdict eq "FAIL"} {
  exit 1
}
