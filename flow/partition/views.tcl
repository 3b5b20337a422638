# eoc_partition hand-off views of the routed block: abstract LEF, or the
# Liberty model of one corner

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
set view [required_env FLOW_VIEW]
if {$view ne "lef" && ![dict exists $corners $view]} {
  fail "FLOW_VIEW is lef or one of [dict keys $corners], not $view"
}
set views $results/views
file mkdir $views

# A model written with several corners loaded takes the slow corner's clock
# to output, which hides hold misses at the top, so each session loads one.
set corner [expr {$view eq "lef" ? "slow" : $view}]
load_stage $results final $corner

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit 0
}

# The model would count the ports' driving cell into every arc, so the
# constraints are read with set_driving_cell taken out.
set ::clock_tree_built 1
rename ::set_driving_cell ::held_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc_strict [required_env FLOW_SDC]
rename ::set_driving_cell {}
rename ::held_set_driving_cell ::set_driving_cell

restore_cut_resistance
extract_parasitics -ext_model_file [required_file $extraction_rules]
write_spef $views/${design}_$view.nominal.spef
write_corner_spef $views/${design}_$view.nominal.spef $view $views/${design}_$view.spef
file delete $views/${design}_$view.nominal.spef
read_spef $views/${design}_$view.spef
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib

# Register clock latency inside the block at this corner, for the top's
# balance across the levels: clock, earliest, mean and latest, in ns. Each
# register counts with the midpoint of its early and late arrival.
set channel [open $views/${design}_${view}_latency.txt w]
foreach clock {clk_ro clk_bx} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
  }
  puts $channel [format "%s %.4f %.4f %.4f" $clock [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
close $channel
