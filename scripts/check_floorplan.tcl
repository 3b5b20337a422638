# Holds a placed level and the flow's settings to the floorplan and scan targets

source flow/common.tcl

# CHECK_LEVEL (partition or top) and CHECK_DEF name the layout, from the
# project's root; CHECK_LEFS adds the partition's LEF at the top.
set level [required_env CHECK_LEVEL]
if {$level ni {partition top}} {
  fail "CHECK_LEVEL is partition or top, not $level"
}
source [required_file flow/$level/settings.tcl]
set extra_lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]
read_kit_lefs {*}$extra_lefs
read_def [required_file [required_env CHECK_DEF]]

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "no placed design in $::env(CHECK_DEF)"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc routing_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc pin_box {bterm} {
  return [[lindex [$bterm getBPins] 0] getBBox]
}

proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# targets
if {$level eq "partition"} {
  set target_utilization 0.52
  # The outline is sized for 52% once routed, with the growth that the clock
  # trees and repair bring. Placement has only part of that growth, so the
  # placed partition lies between the share before any growth, less one
  # point, and the top of the routed window.
  set utilization_window [list [expr {$target_utilization / $layout_growth - 0.01}] 0.53]
  set target_signal_top Metal5
  set target_grid_layers {Metal5 TopMetal1}
  set target_supply_pin_layer TopMetal1
} else {
  set target_signal_top TopMetal1
  # TopMetal1 carries the top's supply only in the bands and channels.
  set target_grid_layers {TopMetal2}
  set target_supply_pin_layer TopMetal2
  set target_aspect {2.9 3.1}
  set target_channel_max 40.0
  set target_keepout_share {0.15 0.40}
}

# settings
result settings:signal [expr {[lindex $signal_layers end] eq $target_signal_top}] "signal layers $signal_layers"
result settings:supply_pins [expr {$supply_pin_layer eq $target_supply_pin_layer}] "supply pins on $supply_pin_layer"
if {$level eq "partition"} {
  result settings:utilization [expr {abs($utilization - $target_utilization) < 1e-6}] "floorplan sized for $utilization"
}

# routing layers
set signal_top [routing_level $target_signal_top]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    if {[pin_layer $bterm] ne $target_supply_pin_layer} {
      lappend high_pins [$bterm getName]
    }
  } elseif {[llength [$bterm getBPins]] == 0 || [routing_level [pin_layer $bterm]] > $signal_top} {
    lappend high_pins [$bterm getName]
  }
}
result layers:pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins missing or off their layers [lrange $high_pins 0 4]"

set high_wires {}
set wire_decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $wire_decoder begin $wire
  while {[set opcode [$wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {[[$wire_decoder getLayer] getRoutingLevel] > $signal_top} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
result layers:signal_wires [expr {[llength $high_wires] == 0}] "[llength $high_wires] nets above $target_signal_top"

set stray {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $grid_layers} {
        dict incr stray $layer
      }
    }
  }
}
result layers:grid [expr {[dict size $stray] == 0}] "supply shapes off the grid layers: $stray"

# grid straps
# Each grid layer of the target must carry VDD and VSS straps over the rows,
# outside the macros and placement blockages. A strap is a STRIPE shape, not
# a rail or a via pad, at least strap_reach long, and only its pieces outside
# the macros count. Pieces under 10 um are the overhang of a macro grid's
# straps past the macro's edge, and are left out. Every point of every row
# must lie within strap_reach, along both axes, of a strap of each net on
# each layer. 80 um is more than a whole strap pitch of the grids, because a
# core edge can lie almost a pitch from the last strap of one net. A grid
# over the macros alone, or a lone strap, still leaves most rows out of reach.
set strap_reach [expr {round(80.0 * $dbu)}]
set least_piece [expr {round(10.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set open_boxes $macro_boxes
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend open_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The parts of box that lie outside every box of cuts
proc pieces_outside {box cuts} {
  set pieces [list $box]
  foreach cut $cuts {
    lassign $cut cx1 cy1 cx2 cy2
    set next {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
        lappend next $piece
        continue
      }
      if {$cx1 > $x1} {
        lappend next [list $x1 $y1 $cx1 $y2]
      }
      if {$cx2 < $x2} {
        lappend next [list $cx2 $y1 $x2 $y2]
      }
      set mx1 [expr {max($x1, $cx1)}]
      set mx2 [expr {min($x2, $cx2)}]
      if {$cy1 > $y1} {
        lappend next [list $mx1 $y1 $mx2 $cy1]
      }
      if {$cy2 < $y2} {
        lappend next [list $mx1 $cy2 $mx2 $y2]
      }
    }
    set pieces $next
  }
  return $pieces
}

# row spans: y at the row's centre, x from and to
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach piece [pieces_outside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $open_boxes] {
    lassign $piece x1 y1 x2 y2
    if {$y2 - $y1 == [$box dy]} {
      lappend row_spans [list [expr {($y1 + $y2) / 2}] $x1 $x2]
    }
  }
}

set bare {}
set figures {}
foreach layer_name $target_grid_layers {
  foreach net_name {VDD VSS} {
    set straps {}
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"
              || [[$sbox getTechLayer] getName] ne $layer_name} {
            continue
          }
          if {max([$sbox getDX], [$sbox getDY]) < $strap_reach} {
            continue
          }
          set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          foreach piece [pieces_outside $box $macro_boxes] {
            lassign $piece x1 y1 x2 y2
            if {max($x2 - $x1, $y2 - $y1) >= $least_piece} {
              lappend straps $piece
            }
          }
        }
      }
    }

    # covered length of each row span
    set row_length 0
    set covered_length 0
    set first_gap {}
    foreach span $row_spans {
      lassign $span y x1 x2
      set reached {}
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$y >= $sy1 - $strap_reach && $y <= $sy2 + $strap_reach} {
          lappend reached [list [expr {$sx1 - $strap_reach}] [expr {$sx2 + $strap_reach}]]
        }
      }
      set x $x1
      foreach interval [lsort -integer -index 0 $reached] {
        lassign $interval from to
        set from [expr {max($from, $x1)}]
        set to [expr {min($to, $x2)}]
        if {$to <= $x} {
          continue
        }
        if {$from > $x && $first_gap eq ""} {
          set first_gap "[um $x] [um $y]"
        }
        set x [expr {max($x, $from)}]
        incr covered_length [expr {$to - $x}]
        set x $to
      }
      if {$x < $x2 && $first_gap eq ""} {
        set first_gap "[um $x] [um $y]"
      }
      incr row_length [expr {$x2 - $x1}]
    }
    set share [expr {$row_length > 0 ? 100.0 * $covered_length / $row_length : 0.0}]
    lappend figures [format "%s %s %d straps %.1f%%" $layer_name $net_name [llength $straps] $share]
    if {$row_length == 0 || $covered_length < $row_length} {
      lappend bare "$layer_name $net_name first at ($first_gap)"
    }
  }
}
result grid:straps [expr {[llength $row_spans] > 0 && [llength $bare] == 0}] \
  "rows within [um $strap_reach] um of a strap: [join $figures {, }]; rows out of reach: [join $bare {, }]"

# utilization
# Standard cells without fill, decap and taps, over the core less the SRAMs.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set physical 0
    foreach pattern $physical_only_patterns {
      if {[string match $pattern [$master getName]]} {
        set physical 1
      }
    }
    if {!$physical} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set measured [expr {$cell_area / ($core_area - $sram_area)}]
if {$level eq "partition"} {
  lassign $utilization_window low high
  result utilization [expr {$measured >= $low && $measured <= $high}] \
    [format "%.1f%% (sized for %.0f%%, placed within %.0f%% to %.0f%%)" [expr {100 * $measured}] \
      [expr {100 * $target_utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  puts [format "note utilization: %.1f%% of the core less macros" [expr {100 * $measured}]]
}

# scan
# Every flop is a scan twin, and each SCE reaches the scan enable port
# through buffers and an even number of inverters. Chains are stitched
# later, so SCD is not judged.
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    incr plain
  }
  if {$master in [dict values $scan_twins]} {
    lappend scan_flops $inst
  }
}
result scan:swapped [expr {$plain == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $plain plain flops"

proc driven_by_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set loose_enable 0
set checked_nets {}
foreach inst $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  if {![dict exists $checked_nets $net]} {
    dict set checked_nets $net [driven_by_port $net $scan_enable_port]
  }
  if {![dict get $checked_nets $net]} {
    incr loose_enable
  }
}
result scan:enable [expr {$loose_enable == 0}] "$loose_enable scan flops whose SCE is off $scan_enable_port"

# SRAMs
# Unrotated, so that their Metal4 supply bars stay vertical, and mirrored
# about the x axis, so that their pins on the bottom edge face north.
set srams [instances_of $sram_master]
set wrong {}
foreach inst $srams {
  if {[$inst getOrient] ne "MX"} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
result sram:orientation [expr {[llength $srams] == 2 && [llength $wrong] == 0}] \
  "[llength $srams] SRAMs, wrong: $wrong"

# level outline and pins
set north [$die yMax]
set south [$die yMin]
set unplaced_pins {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced_pins [$bterm getName]
  }
}
result pins:placed [expr {[llength $unplaced_pins] == 0}] "[llength $unplaced_pins] ports without a pin"

proc side_of {bterm} {
  set box [pin_box $bterm]
  if {[$box yMax] == [$::die yMax]} {
    return north
  }
  if {[$box yMin] == [$::die yMin]} {
    return south
  }
  return other
}

if {$level eq "partition"} {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] west east
  set gap_x1 [[$west getBBox] xMax]
  set gap_x2 [[$east getBBox] xMin]
  set sram_south 1
  foreach inst $srams {
    if {[[$inst getBBox] yMin] != [$core yMin]} {
      set sram_south 0
    }
  }
  result sram:south [expr {$sram_south && $gap_x2 - $gap_x1 >= 70 * $dbu && $gap_x2 - $gap_x1 <= 90 * $dbu}] \
    "SRAMs on the core's south edge, gap [um [expr {$gap_x2 - $gap_x1}]] um"

  # double column d's requests, acknowledges and bus bits in the d-th sixteenth
  set slot [expr {[$die dx] / 16.0}]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [pin_box $bterm]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {[regexp {^mx_(req|ack)\[(\d+)\]$} $name -> kind bit]} {
      set column [expr {$bit / 16}]
    } elseif {[regexp {^mx_bus\[(\d+)\]$} $name -> bit]} {
      set column [expr {$bit / 19}]
    } elseif {[regexp {^mx_(clk|ts)} $name]} {
      set column {}
    } elseif {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    } else {
      if {[side_of $bterm] ne "south" || $x < $gap_x1 || $x > $gap_x2} {
        lappend misplaced $name
      }
      continue
    }
    if {[side_of $bterm] ne "north"} {
      lappend misplaced $name
    } elseif {$column ne "" && ($x < $column * $slot || $x > ($column + 1) * $slot)} {
      lappend misplaced $name
    }
  }
  result pins:sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their side or slot [lrange $misplaced 0 4]"
} else {
  set ratio [expr {[$die dx] / double([$die dy])}]
  result outline [expr {$ratio >= [lindex $target_aspect 0] && $ratio <= [lindex $target_aspect 1]}] \
    "die [um [$die dx]] x [um [$die dy]] um, ratio [format %.2f $ratio]"

  set partitions [instances_of $partition_master]
  set flush 1
  set order 1
  set widest 0
  set previous {}
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMax] != $north || [$inst getOrient] ne "R0"} {
      set flush 0
    }
    if {$previous ne ""} {
      set channel [expr {[$box xMin] - [[$previous getBBox] xMax]}]
      if {$channel <= 0} {
        set order 0
      }
      set widest [expr {max($widest, $channel)}]
    }
    set previous $inst
  }
  result partitions [expr {[llength $partitions] == 4 && $flush && $order}] \
    "[llength $partitions] partitions, flush with the north edge: $flush, in column order: $order"
  result channels [expr {$widest <= $target_channel_max * $dbu}] "widest channel [um $widest] um"

  # monitor keep-out, worked out from the die
  lassign $target_keepout_share width_share height_share
  set keepout_x1 [expr {[$die xMin] + (1 - $width_share) / 2.0 * [$die dx]}]
  set keepout_x2 [expr {[$die xMin] + (1 + $width_share) / 2.0 * [$die dx]}]
  set keepout_y2 [expr {[$die yMin] + $height_share * [$die dy]}]
  set keepout [list $keepout_x1 [$die yMin] $keepout_x2 $keepout_y2]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
      lappend intruders [$inst getName]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[overlaps $sbox {*}$keepout]} {
          lappend intruders "[$net getName] strap"
          break
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box {*}$keepout]} {
          lappend intruders "[$bterm getName] pin"
        }
      }
    }
  }
  result keepout:clear [expr {[llength $intruders] == 0}] \
    "[um [expr {$keepout_x2 - $keepout_x1}]] x [um [expr {$keepout_y2 - [$die yMin]}]] um, intruders: [lrange $intruders 0 4]"

  proc covers {box x1 y1 x2 y2} {
    return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox] {*}$keepout]} {
      set placement_blocked 1
    }
  }
  set open_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set blocked 0
    foreach obstruction [$block getObstructions] {
      if {[[$obstruction getBBox] getTechLayer] eq $layer && [covers [$obstruction getBBox] {*}$keepout]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend open_layers [$layer getName]
    }
  }
  result keepout:blockages [expr {$placement_blocked && [llength $open_layers] == 0}] \
    "placement blockage: $placement_blocked, layers without a routing blockage: $open_layers"

  # pins by side
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    set box [pin_box $bterm]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set side [side_of $bterm]
    if {[regexp {^p(\d)_mx_} $name -> index]} {
      # exactly over the partition's own pin on its layer
      set over 0
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] eq [[lindex $partitions $index] getName]} {
          set pin [$iterm getBBox]
          set over [expr {abs(([$pin xMin] + [$pin xMax]) / 2.0 - $x) <= 5 \
            && [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName] eq [pin_layer $bterm]}]
        }
      }
      set ok [expr {$side eq "north" && $over}]
    } elseif {[string match cmd* $name]} {
      set ok [expr {$side eq "south" && $x < $keepout_x1}]
    } elseif {[string match link_* $name]} {
      set ok [expr {$side eq "south" && $x > $keepout_x2}]
    } else {
      set ok [expr {$side eq "south"}]
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  result pins:sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their side or place [lrange $misplaced 0 4]"
}

puts "$level: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
