# eoc_partition floorplan: outline from the netlist's area, SRAMs, pins

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
file mkdir $results/reports

read_kit_lefs
read_corner_libraries slow
read_verilog [required_file [required_env FLOW_NETLIST]]
link_design $design
read_sdc_strict [required_env FLOW_SDC]
set_wire_values
check_constraints $results/reports/floorplan_check_setup.rpt

# standard cell area with scan
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
    incr flops
  }
}

# outline
# The SRAMs fix the width. The height gives the cells, scan growth and the
# layout's growth included, the target utilization over the core less both
# SRAM footprints.
set srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $sram_master" *] {get_full_name $cell}]]
if {[llength $srams] != 2} {
  fail "expected 2 instances of $sram_master, found [llength $srams]"
}
set sram [$db findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / 1e3}]
set sram_height [expr {[$sram getHeight] / 1e3}]
set sites [expr {int(ceil((2 * $sram_width + $sram_gap) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_area [expr {($cell_area + $scan_growth) * $layout_growth / $utilization + 2 * $sram_width * $sram_height}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
# A product keeps release 1.1's rows where its cells fit them at the target,
# and else grows by whole rows, to those that the target gives, up to its cap.
# Over the cap, the cap's rows serve while the estimate there stays under the
# utilization ceiling.
if {[info exists outline_rows]} {
  lassign $outline_rows least most
  puts "outline: $rows rows at the target, release $least rows, cap $most rows"
  set rows [expr {max($rows, $least)}]
  if {$rows > $most} {
    set free_at_cap [expr {$most * $row_height * $core_width - 2 * $sram_width * $sram_height}]
    set estimate_at_cap [expr {($cell_area + $scan_growth) * $layout_growth / $free_at_cap}]
    if {$estimate_at_cap > $utilization_ceiling} {
      fail [format "the cells need %d rows, over the cap of %d (%.2f%% expected there)" $rows $most \
        [expr {100 * $estimate_at_cap}]]
    }
    puts [format "outline: the cap of %d rows, %.2f%% expected after routing" $most [expr {100 * $estimate_at_cap}]]
    set rows $most
  }
}
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts [format "cells %.0f um2, %d flops add %.0f um2 as scan flops, %.0f um2 expected after routing" \
  $cell_area $flops $scan_growth [expr {($cell_area + $scan_growth) * $layout_growth}]]
puts [format "core %.2f x %.2f um (%d rows), die %.2f x %.2f um" \
  $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_kit_tracks
set_routing_layers -signal [join $signal_layers -]

# SRAMs
# Both sit on the core's south edge, unrotated so that their Metal4 supply
# bars stay vertical under the Metal5 straps, and mirrored about the x axis so
# that their pins face the logic. Buffer 0 takes the west corner.
set sram_y $core_margin_y
set west_x $core_margin_x
set east_x [expr {$core_margin_x + floor(($core_width - $sram_width) / $site_width) * $site_width}]
place_macro -macro_name [lindex $srams 0] -location [list $west_x $sram_y] -orientation MX -exact
place_macro -macro_name [lindex $srams 1] -location [list $east_x $sram_y] -orientation MX -exact
foreach inst [get_cells -filter "ref_name == $sram_master" *] {
  [sta::sta_to_db_inst $inst] setPlacementStatus FIRM
}
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
set gap_west [expr {$west_x + $sram_width}]
set gap_east $east_x
puts [format "SRAM gap %.2f um, from x %.2f to %.2f" [expr {$gap_east - $gap_west}] $gap_west $gap_east]

# matrix pins
# Double column d owns the d-th sixteenth of the north edge: its 16 requests,
# 16 acknowledges and 19 bus bits, west to east.
proc snap {x} {
  return [expr {round($x / $::site_width) * $::site_width}]
}

proc place_pin_row {ports x pitch layers y} {
  set count 0
  foreach port $ports {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    place_pin -pin_name $port -layer $layer -location [list [snap $x] $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr count
  }
}

set slot [expr {$die_width / 16.0}]
for {set column 0} {$column < 16} {incr column} {
  set ports {}
  for {set region 0} {$region < 16} {incr region} {
    lappend ports "mx_req\[[expr {16 * $column + $region}]\]"
  }
  for {set region 0} {$region < 16} {incr region} {
    lappend ports "mx_ack\[[expr {16 * $column + $region}]\]"
  }
  for {set bit 0} {$bit < 19} {incr bit} {
    lappend ports "mx_bus\[[expr {19 * $column + $bit}]\]"
  }
  set first [expr {($column + 0.5) * $slot - ([llength $ports] - 1) * $matrix_pin_pitch / 2.0}]
  place_pin_row $ports $first $matrix_pin_pitch $matrix_pin_layer $die_height
}

# forwarded clock and timestamp, between the two halves of the matrix edge
set ports {mx_clk}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend ports "mx_ts\[$bit\]"
}
set first [expr {$die_width / 2.0 - ([llength $ports] - 1) * $matrix_pin_pitch / 2.0}]
place_pin_row $ports $first $matrix_pin_pitch $matrix_pin_layer $die_height

# top-facing pins
# They fill the gap between the SRAMs with clk_ro at its centre: the
# configuration and crossing pins face the top's west logic, and the hit port
# and scan pins its east logic.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_ports [concat [bus_bits cfg_mask 16] [bus_bits cfg_latency 8] [bus_bits cfg_window 8] \
  [bus_bits cfg_settle 8] [bus_bits cfg_age_limit 8] [bus_bits bx_gray 8] bx_strobe [bus_bits bx_now 8] \
  bx_trigger bx_clear rst_bx_n clk_bx]
set east_ports [concat rst_ro_n test_mode scan_en [bus_bits scan_in 4] [bus_bits scan_out 4] \
  hit_credit hit_valid hit_last [bus_bits hit_word 32]]
set centre [snap [expr {($gap_west + $gap_east) / 2.0}]]
place_pin_row $west_ports [expr {$centre - [llength $west_ports] * $south_pin_pitch}] $south_pin_pitch $south_pin_layers 0
place_pin_row clk_ro $centre $south_pin_pitch [lindex $south_pin_layers 0] 0
place_pin_row $east_ports [expr {$centre + $south_pin_pitch}] $south_pin_pitch $south_pin_layers 0

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  fail "ports without a pin: $unplaced"
}

save_stage $results floorplan
