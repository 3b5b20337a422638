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
