# eoc_top floorplan: partitions on the north edge, monitor keep-out, SRAMs, pins

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
set partition_views [required_env FLOW_PARTITION_VIEWS]
file mkdir $results/reports

read_kit_lefs $partition_views/$partition_master.lef
read_corner_libraries slow $partition_views/${partition_master}_slow.lib
read_verilog [required_file [required_env FLOW_NETLIST]]
link_design $design
read_sdc_strict [required_env FLOW_SDC]
set_wire_values
check_constraints $results/reports/floorplan_check_setup.rpt

# outline
# Four partitions and three channels set the width, and the height follows
# from the 3:1 outline. The core keeps a margin inside the die, so that no
# rail or grid via reaches past its edge. The partitions sit outside the
# core's west, east and north margins, against the die's edges.
set db [ord::get_db]
set block [ord::get_db_block]
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition_master" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  fail "expected 4 instances of $partition_master, found [llength $partitions]"
}
set partition [$db findMaster $partition_master]
set partition_width [expr {[$partition getWidth] / 1e3}]
set partition_height [expr {[$partition getHeight] / 1e3}]
set die_width [expr {4 * $partition_width + 3 * $channel_width}]
set rows [expr {int(ceil($die_width / $aspect_ratio / $row_height))}]
set die_height [expr {$rows * $row_height}]
# A product whose partitions grew keeps release 1.1's height over them.
if {[info exists height_over_partition]} {
  set die_height [expr {$partition_height + $height_over_partition}]
}
puts [format "partition %.2f x %.2f um, die %.2f x %.2f um" $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_kit_tracks
set_routing_layers -signal [join $signal_layers -]

# partitions
# Flush with the north edge in column order, so that the matrix ports lie
# on the partitions' own pins. They reach over the core's margins to the
# die's edges, where place_macro refuses to put a macro, so they are placed
# in the database directly.
set dbu [$block getDbUnitsPerMicron]
set partition_y [expr {$die_height - $partition_height}]
set column 0
foreach name $partitions {
  set x [expr {$column * ($partition_width + $channel_width)}]
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($partition_y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr column
}

# monitor keep-out
# Centred on the south edge and closed to cells, wires and straps on every
# layer.
set keepout_width [expr {$keepout_width_share * $die_width}]
set keepout_height [expr {$keepout_height_share * $die_height}]
set x1 [expr {int(floor(($die_width - $keepout_width) / 2.0 * $dbu / 5)) * 5}]
set x2 [expr {int(ceil(($die_width + $keepout_width) / 2.0 * $dbu / 5)) * 5}]
set y1 0
set y2 [expr {int(ceil($keepout_height * $dbu / 5)) * 5}]
set keepout_x1 [expr {$x1 / double($dbu)}]
set keepout_x2 [expr {$x2 / double($dbu)}]
puts [format "keep-out %.3f x %.3f um from x %.3f" [expr {($x2 - $x1) / double($dbu)}] \
  [expr {$y2 / double($dbu)}] [expr {$x1 / double($dbu)}]]

odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}

# wiring strip
# The strip between the keep-out and the partitions carries the wires between
# the west and east bands, so it takes no cells: the band logic then stays
# west and east of the keep-out. The rows of the keep-out and the strip are
# removed, within a small halo, so that no rail or cell touches the keep-out
# and the placer sees no room there.
set strip_top [expr {round($partition_y * $dbu)}]
odb::dbBlockage_create $block $x1 $y2 $x2 $strip_top

# channels
# The channels between the partitions carry the wires that run north past
# them, at most 76 tracks across a 39.84 um channel at the global route's
# settings, so they take no cells beside the partitions. Registers placed
# there pulled their nets in, and the middle channel overflowed.
for {set column 1} {$column < [llength $partitions]} {incr column} {
  set channel_x [expr {$column * ($partition_width + $channel_width) - $channel_width}]
  odb::dbBlockage_create $block [expr {round($channel_x * $dbu)}] $strip_top \
    [expr {round(($channel_x + $channel_width) * $dbu)}] [expr {round($die_height * $dbu)}]
}

set halo [expr {round($keepout_row_halo * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_top || [$box xMax] <= $x1 - $halo || [$box xMin] >= $x2 + $halo} {
    continue
  }
  set name [$row getName]
  set site_master [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set left [$box xMin]
  set right [$box xMax]
  set y [$box yMin]
  set west_sites [expr {($x1 - $halo - $left) / $spacing}]
  set east_start [expr {$left + int(ceil(double($x2 + $halo - $left) / $spacing)) * $spacing}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site_master $left $y $orient HORIZONTAL $west_sites $spacing
  }
  if {$right > $east_start} {
    odb::dbRow_create $block ${name}_east $site_master $east_start $y $orient HORIZONTAL \
      [expr {($right - $east_start) / $spacing}] $spacing
  }
}

# derandomizer SRAMs
# Side by side on the core's south edge at the east end of the east band,
# unrotated and mirrored so that their pins face the frame builder and link
# above them.
set srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $sram_master" *] {get_full_name $cell}]]
if {[llength $srams] != 2} {
  fail "expected 2 instances of $sram_master, found [llength $srams]"
}
set sram [$db findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / 1e3}]
set sram_step [expr {ceil(($sram_width + $sram_gap) / $site_width) * $site_width}]
set sram_x [expr {floor(($die_width - $sram_margin - $sram_step - $sram_width) / $site_width) * $site_width}]
foreach name $srams {
  place_macro -macro_name $name -location [list $sram_x $core_margin_y] -orientation MX -exact
  [$block findInst $name] setPlacementStatus FIRM
  set sram_x [expr {$sram_x + $sram_step}]
}

cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# matrix pins
# Each port that meets a pin on a partition's north edge is placed on the
# die's north edge exactly over that pin, on its layer.
foreach name $partitions {
  set north [[[$block findInst $name] getBBox] yMax]
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getBBox] yMax] != $north} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $die_height] -force_to_die_boundary
    }
  }
}

# south pins
# Clocks, resets, test, commands and the top's own chains sit just west of
# the keep-out, with clk_ro nearest to it, where its root turns north to the
# channel. The link sits just east of it.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_pin_row {ports x pitch layer y} {
  foreach port $ports {
    set x [expr {round($x / $::site_width) * $::site_width}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# The partitions' chains run out on the south edge straight below each
# partition's own scan pins, since a detour to the west group would cost
# clk_ro time in functional mode (over 3 mm from the east partition).
set partition_scan_ports {}
foreach name $partitions {
  set ports {}
  set xs {}
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set ports [lsort -dictionary $ports]
  set first [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - ([llength $ports] - 1) * $pin_pitch / 2.0}]
  set last [expr {$first + ([llength $ports] - 1) * $pin_pitch}]
  if {$last > $keepout_x1 - $keepout_pin_margin && $first < $keepout_x2 + $keepout_pin_margin} {
    fail "scan pins of $name would fall within $keepout_pin_margin um of the keep-out"
  }
  place_pin_row $ports $first $pin_pitch $pin_layer 0
  lappend partition_scan_ports {*}$ports
}

set west_ports [concat [bus_bits scan_in 20] [bus_bits scan_out 20] test_mode scan_en \
  rst_link_n rst_bx_n rst_ro_n [bus_bits cmd 4] clk_scan clk_link clk_bx clk_ro]
set west_ports [lmap port $west_ports {expr {$port in $partition_scan_ports ? [continue] : $port}}]
set east_ports [concat link_clk link_frame [bus_bits link_data 16] [bus_bits link_check 6]]
set west_first [expr {$keepout_x1 - $keepout_pin_margin - ([llength $west_ports] - 1) * $pin_pitch}]
place_pin_row $west_ports $west_first $pin_pitch $pin_layer 0
place_pin_row $east_ports [expr {$keepout_x2 + $keepout_pin_margin}] $pin_pitch $pin_layer 0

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
