# eoc_top power grid: TopMetal2 across, TopMetal1 in the bands and channels

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
set partition_views [required_env FLOW_PARTITION_VIEWS]
load_stage $results scan slow $partition_views/${partition_master}_slow.lib

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supply_pins
set_voltage_domain -power VDD -ground VSS

# partition supply straps
# The partitions' supply pins are their own vertical TopMetal1 straps, each
# running the partition's full height. Short pieces of a pin (under the
# SRAM gap) are left to the TopMetal2 straps.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set topmetal1 [[$db getTech] findLayer TopMetal1]
set topmetal2 [[$db getTech] findLayer TopMetal2]
set partition [$db findMaster $partition_master]
set partition_insts [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition_master" *] {get_full_name $cell}]]
set partition_straps {}
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $topmetal1 && 2 * [$box getDY] > [$partition getHeight]} {
        lappend partition_straps [list [$mterm getName] [$box xMin] [$box xMax] [$box yMin]]
      }
    }
  }
}
if {[llength $partition_straps] == 0} {
  fail "$partition_master has no full-height supply strap on TopMetal1"
}

# feed pads
# The router takes a partition's outline as solid TopMetal1, and its straps
# begin a few microns inside it, so TopMetal1 cannot cross the edge. Each
# partition strap is reached instead through a TopMetal2 pad that overlaps
# it and the band strap below it by feed_overlap. The band strap stops
# TopMetal1 spacing short of the outline.
set partition_south [expr {[[[$block findInst [lindex $partition_insts 0]] getBBox] yMin] / double($dbu)}]
set strap_start [expr {[tcl::mathfunc::min {*}[lmap strap $partition_straps {lindex $strap 3}]] / double($dbu)}]
set band_end [expr {$partition_south - [$topmetal1 getSpacing] / double($dbu)}]
set pad_bottom [expr {$band_end - $feed_overlap}]
set pad_top [expr {$partition_south + $strap_start + $feed_overlap}]

# core grid
# Current for the partitions comes from the south edge. Each partition
# strap is continued down to the south edge by a band strap of the top on
# the same line. Band straps are centred on their partition strap and kept
# within the partition's and the core's outline. Each channel carries one
# VDD and VSS pair up its middle. Offsets count from the core's west or
# south edge to a strap's centre.
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set column_pitch [expr {[$partition getWidth] / double($dbu) + $channel_width}]

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

foreach name $partition_insts {
  set inst [$block findInst $name]
  set outline [$inst getBBox]
  set west [expr {max([$outline xMin] / double($dbu), $core_west)}]
  set east [expr {min([$outline xMax] / double($dbu), $core_east)}]
  set origin_x [expr {[lindex [$inst getOrigin] 0] / double($dbu)}]
  foreach strap $partition_straps {
    lassign $strap pin xlo xhi
    set net [[[$inst findITerm $pin] getNet] getName]
    set centre [expr {$origin_x + ($xlo + $xhi) / 2.0 / $dbu}]
    set left [expr {max($centre - $band_strap_width / 2.0, $west)}]
    set right [expr {min($centre + $band_strap_width / 2.0, $east)}]
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width [format %.3f [expr {$right - $left}]] \
      -offset [format %.3f [expr {($left + $right) / 2.0 - $core_west}]] -pitch $column_pitch \
      -number_of_straps 1 -allow_out_of_core
  }
}

set first_channel_centre [expr {$column_pitch - $channel_width / 2.0}]
set channel_offset [expr {$first_channel_centre - ($channel_strap_width + $channel_strap_spacing) / 2.0 - $core_west}]
add_pdn_stripe -grid core -layer TopMetal1 -width $channel_strap_width -spacing $channel_strap_spacing \
  -pitch $column_pitch -offset [format %.3f $channel_offset]

# Two TopMetal2 straps, one of each net, straddle the feed pads with the gap
# between them centred on the pads.
set strap_step [expr {$topmetal2_strap_pitch / 2.0}]
set pad_gap [expr {$pad_top - $pad_bottom + 2 * [$topmetal2 getSpacing] / double($dbu)}]
if {$strap_step - $topmetal2_strap_width < $pad_gap} {
  fail "TopMetal2 straps leave [expr {$strap_step - $topmetal2_strap_width}] um between them, the feed pads need $pad_gap um"
}
set topmetal2_offset [expr {fmod(($pad_bottom + $pad_top - $strap_step) / 2.0 - $core_south, $strap_step)}]
if {$topmetal2_offset < $topmetal2_strap_width / 2.0} {
  set topmetal2_offset [expr {$topmetal2_offset + $strap_step}]
}
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_strap_width -pitch $topmetal2_strap_pitch \
  -offset [format %.3f $topmetal2_offset]

# The rail vias keep to ten cuts, as under a 4 um strap, so that the wide
# band straps close no more of Metal2 to Metal5 to signal wires.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 10
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# The TopMetal2 straps cross each partition and drop onto its TopMetal1
# supply pins.
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# derandomizer SRAMs
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# keep-out margin
# The grid builder cuts a strap where it meets the keep-out, but not where it
# passes closer than the layer's spacing. While the grid is built, the
# keep-out's obstructions on the strap layers are widened by that spacing.
set die [$block getDieArea]
set margins {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ni [list $topmetal1 $topmetal2] || [$box yMin] != [$die yMin]} {
    continue
  }
  set spacing [$layer getSpacing]
  lappend margins [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $spacing}] [$box yMin] \
    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
}
if {[llength $margins] != 2} {
  fail "expected the keep-out on TopMetal1 and TopMetal2, found [llength $margins] obstructions"
}

pdngen -failed_via_report $results/reports/pdn_failed_vias.rpt

foreach margin $margins {
  odb::dbObstruction_destroy $margin
}

# partition feeds
# The grid builder trims a band strap at its last via, so each is run on to
# band_end before its pad is drawn.
set band_end [expr {round($band_end * $dbu)}]
set pad_bottom [expr {round($pad_bottom * $dbu)}]
set pad_top [expr {round($pad_top * $dbu)}]
set overlap [expr {round($feed_overlap * $dbu)}]
foreach name $partition_insts {
  set inst [$block findInst $name]
  set origin_x [lindex [$inst getOrigin] 0]
  foreach strap $partition_straps {
    lassign $strap pin xlo xhi
    set net [[$inst findITerm $pin] getNet]
    set xlo [expr {$origin_x + $xlo}]
    set xhi [expr {$origin_x + $xhi}]
    set band {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $topmetal1 || [$sbox xMin] >= $xhi || [$sbox xMax] <= $xlo
            || [$sbox yMax] > $band_end} {
          continue
        }
        if {$band eq "" || [$sbox yMax] > [$band yMax]} {
          set band $sbox
        }
      }
    }
    if {$band eq ""} {
      fail "no band strap under $pin of $name at x [expr {$xlo / double($dbu)}]"
    }
    set feed [odb::dbSWire_create $net ROUTED]
    if {[$band yMax] < $band_end} {
      odb::dbSBox_create $feed $topmetal1 [$band xMin] [expr {max([$band yMin], [$band yMax] - $overlap)}] \
        [$band xMax] $band_end STRIPE
    }
    odb::dbSBox_create $feed $topmetal2 [expr {min([$band xMin], $xlo)}] $pad_bottom \
      [expr {max([$band xMax], $xhi)}] $pad_top STRIPE
  }
}

# A second pass of the grid builder puts the vias under the pads. It finds
# every other crossing taken already, so its list of failed vias says
# nothing, and the pads are counted instead: each needs one via on its band
# strap and one on its partition strap.
pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name feeds -existing
add_pdn_connect -grid feeds -layers {TopMetal1 TopMetal2}
pdngen

set pad_vias 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      set via [expr {[$sbox isVia] ? [$sbox getBlockVia] : "NULL"}]
      if {$via ne "NULL" && [$via getTopLayer] eq $topmetal2} {
        incr pad_vias [expr {[$sbox yCenter] > $pad_bottom && [$sbox yCenter] < $pad_top}]
      }
    }
  }
}
set pads [expr {[llength $partition_insts] * [llength $partition_straps]}]
if {$pad_vias != 2 * $pads} {
  fail "$pad_vias vias under $pads feed pads, expected [expr {2 * $pads}]"
}
puts "feed pads: $pads, with $pad_vias vias"

# supply pins at the south edge
# The supply enters at the south edge, so every vertical TopMetal1 strap
# that begins within 25 um of it is carried on to the die's edge and ends
# there in a pin of its net. The chip's grid meets the block on these pins,
# and sign-off feeds the grid there. The straps begin at the first rail of
# their own net, a row apart for VDD and VSS, and over the derandomizer's
# SRAMs at their first Metal5 strap, 19 um up.
set south_reach [expr {[$die yMin] + round(25.0 * $dbu)}]
set edge_pins 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    fail "$net_name has no pin"
  }
  set ends {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $topmetal1 && [$sbox yMin] <= $south_reach
          && [$sbox getDY] > [$sbox getDX]} {
        lappend ends [list [$sbox xMin] [$sbox xMax] [$sbox yMin]]
      }
    }
  }
  if {[llength $ends] == 0} {
    fail "no TopMetal1 strap of $net_name begins near the south edge"
  }
  set edge [odb::dbSWire_create $net ROUTED]
  foreach end [lsort -unique $ends] {
    lassign $end xlo xhi ylo
    odb::dbSBox_create $edge $topmetal1 $xlo [$die yMin] $xhi [expr {$ylo + $overlap}] STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal1 $xlo [$die yMin] $xhi $ylo
    $bpin setPlacementStatus FIRM
    incr edge_pins
  }
}
puts "supply pins at the south edge: $edge_pins"

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/reports/pdn_$net.rpt
}

save_stage $results pdn
