# eoc_partition fill, final database, DEF and netlist

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
set sdc [required_env FLOW_SDC]
file mkdir $results/reports

read_db [required_file $results/eco.odb]
define_corners slow fast
foreach corner {slow fast} {
  lassign [dict get $corners $corner] cell_suffix sram_suffix
  read_liberty -corner $corner [required_file $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
  read_liberty -corner $corner [required_file $sram_dir/lib/${sram_master}_$sram_suffix.lib]
}
set ::clock_tree_built 1
read_sdc_strict $sdc
set_wire_values

# fill
# Plain fill cells only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

# checks
check_placement -verbose -report_file_name $results/reports/final_placement.rpt
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/reports/final_$net.rpt
}
drt::check_drc -output_file $results/reports/final_drc.rpt
if {[check_wiring] > 0} {
  fail "the wiring has opens or dead ends"
}
if {[check_antennas -report_file $results/reports/final_antenna.rpt] > 0} {
  fail "antenna violations, see $results/reports/final_antenna.rpt"
}

# hold cells
# Hold repair names the cells that it puts in hold*, at every stage; their
# share of the standard-cell area is held to the hold budget.
set hold_area 0.0
set cell_area 0.0
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    lappend hold_cells [$inst getName]
  }
}
set channel [open $results/reports/final_hold_cells.txt w]
puts $channel [join $hold_cells "\n"]
close $channel
puts [format "hold cells: %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  [llength $hold_cells] $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# hand-off
save_stage $results final
write_verilog -remove_cells $fill_cells $results/final.v

# timing on the routed wires
extract_routed_parasitics $results/parasitics/finish
report_slack $results/reports/final_timing.rpt
