# Setup and hold repair of the ECO in every mode, on sign-off's parasitics

source [file dirname [info script]]/common.tcl
if {[info exists ::env(ECO_CROSSINGS)]} {
  source [required_file $::env(ECO_CROSSINGS)]
}

set results [required_env FLOW_RESULTS]
file mkdir $results/reports

# The flow's own extraction takes the platform's via resistance, a tenth of
# the kit's, which sign-off uses. The repair works on sign-off's values.
eco_load $results/route.odb {slow fast}
time_modes $results/parasitics 1
report_scenes $results/reports/repair_before_slack.tsv

set block [ord::get_db_block]
set before [net_terms]

routing_layers
global_route -start_incremental

# repair
# Every mode's scenes are timed together, so that no repair breaks another
# mode. Hold pads only the ends that miss its margin. A cell of the release
# may take a larger size only where that fits in its row as it stands: new
# cells beside it make way in legalization, but sizes that overlap another
# cell of the release or the row's end are taken back, those cells are held
# dont_touch, and the repair runs again.
set release [start_cells $results/reports/start_cells.tsv]

# Cells by row, and the rows' extents, for the fit of resized cells
proc row_cells {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}

proc row_spans {} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

proc misfits {insts} {
  set rows [row_cells]
  set spans [row_spans]
  set found {}
  foreach inst $insts {
    set box [$inst getBBox]
    set inside 0
    foreach span [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}] {
      if {[lindex $span 0] <= [$box xMin] && [$box xMax] <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend found $inst
      continue
    }
    foreach other [dict get $rows [$box yMin]] {
      lassign $other low high neighbour
      if {$neighbour ne $inst && [dict exists $::release [$neighbour getName]] && $low < [$box xMax] && $high > [$box xMin]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

set held {}
for {set round 1} {1} {incr round} {
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_cell_moves -skip_buffering
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release $name]} {
      lassign [dict get $release $name] master x y status orient
      $inst setOrient $orient
      $inst setLocation $x $y
      if {[[$inst getMaster] getName] ne $master} {
        lappend resized $inst
      }
    }
  }
  set crowded [misfits $resized]
  puts "ECO: repair round $round resized [llength $resized] cells of the release, [llength $crowded] of them do not fit"
  foreach inst $crowded {
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $release [$inst getName]] 0]]
    lappend held $inst
  }
  if {[llength $crowded] == 0 || $round == $repair_rounds} {
    break
  }
}

# Buffers go in only where sizes alone left a setup miss, since the
# router's buffering steps pad far more paths than miss.
set worst [tcl::mathfunc::min {*}[lmap scene [scene_names] {sta::worst_slack -max -scene $scene}]]
if {$worst < 0} {
  puts [format "ECO: setup worst slack %.3f ns after sizing, buffering with the release held" $worst]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# area recovery
# Where the cells' area lies over the utilization window's top, cells on
# paths with ample slack take a smaller drive in place: new cells before
# those of the release, the largest saving first. A size stays only where
# the paths through the cell keep resize_slack, hold keeps its margin or
# what it had, and no slew, capacitance or fanout limit is newly broken.
proc smaller_sizes {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> base drive]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set sizes {}
  foreach other [[$master getLib] getMasters] {
    if {[regexp "^${base}(\\d+)\$" [$other getName] -> other_drive] && $other_drive < $drive
        && [$other getWidth] < [$master getWidth] && [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] eq $pins} {
      lappend sizes [list [area_um2 $other] $other]
    }
  }
  return [lmap size [lsort -real -index 0 $sizes] {lindex $size 1}]
}

proc clocked {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || [get_property $cell is_sequential]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# A pin that no mode times, such as one on the scan enable's tree, reads an
# infinite slack, and its cells keep their size.
proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

proc kept_timing {pin hold} {
  set slack [get_property $pin slack_max]
  set after_hold [get_property $pin slack_min]
  return [expr {[timed $slack] && $slack >= $::resize_slack && [timed $after_hold] && $after_hold >= min($hold, $::hold_margin)}]
}

if {[info exists ::env(ECO_UTILIZATION_TOP)]} {
  lassign [cell_area] area free
  set limit [expr {($::env(ECO_UTILIZATION_TOP) - $utilization_margin) * $free}]
  puts [format "ECO: utilization %.3f%% before area recovery, at most %.3f%% wanted" \
    [expr {100 * $area / $free}] [expr {100 * $limit / $free}]]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [$inst getFirstOutput] eq "NULL" || [hold_delay $inst] || [clocked $inst]} {
      continue
    }
    set sizes [smaller_sizes [$inst getMaster]]
    if {[llength $sizes] > 0} {
      set saving [expr {[area_um2 [$inst getMaster]] - [area_um2 [lindex $sizes 0]]}]
      lappend candidates [list [dict exists $release [$inst getName]] $saving $inst $sizes]
    }
  }
  set lines [list [join {instance release from to saving_um2 setup_ns} "\t"]]
  set recovered 0.0
  foreach candidate [lsort -integer -index 0 [lsort -real -decreasing -index 1 $candidates]] {
    if {$area <= $limit} {
      break
    }
    lassign $candidate from_release saving inst sizes
    set pin [sta::db_to_sta_pin [$inst getFirstOutput]]
    set slack [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![timed $slack] || $slack < $resize_slack || ![timed $hold]} {
      continue
    }
    set original [$inst getMaster]
    set violations [electrical_violations]
    foreach master $sizes {
      $inst swapMaster $master
      if {[kept_timing $pin $hold] && [electrical_violations] <= $violations} {
        break
      }
      $inst swapMaster $original
    }
    if {[$inst getMaster] eq $original} {
      continue
    }
    set saving [expr {[area_um2 $original] - [area_um2 [$inst getMaster]]}]
    set area [expr {$area - $saving}]
    set recovered [expr {$recovered + $saving}]
    lappend lines [join [list [$inst getName] $from_release [$original getName] [[$inst getMaster] getName] \
      [format %.2f $saving] [format %.3f [get_property $pin slack_max]]] "\t"]
  }
  write_lines $results/reports/area_recovery.tsv $lines
  puts [format "ECO: %d cells made smaller, %.1f um2 recovered, utilization %.3f%%" \
    [expr {[llength $lines] - 1}] $recovered [expr {100 * $area / $free}]]
}

legalize_edit $release $results/reports/repair_placement.rpt

# route
set nets [changed_nets $before [net_terms]]
puts "ECO: [destroy_wires $nets] wires taken out of [llength $nets] nets"
global_route -end_incremental
route_edit $results/reports/repair_drc.rpt
repair_edit_antennas $release $results/reports/repair_drc.rpt $results/reports/repair_placement.rpt

check_supply_pins
write_lines $results/reports/repair_nets.txt $nets
save_stage $results repair
