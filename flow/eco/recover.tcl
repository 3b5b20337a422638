# Area recovery on a routed release before an ECO adds its cells: smaller
# drives on cells of paths with slack, timed on sign-off's parasitics

source [file dirname [info script]]/common.tcl

set results [required_env FLOW_RESULTS]
file mkdir $results/reports
eco_load [required_env ECO_START] {slow fast}
time_modes $results/parasitics 1
report_scenes $results/reports/recover_before_slack.tsv

set block [ord::get_db_block]
set wanted [required_env ECO_RECOVERY_UM2]
set before [net_terms]
set release {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set release [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus] [$inst getOrient]]
}

routing_layers
global_route -start_incremental

# candidates
# A cell qualifies if it has one output, no clock and no state, is not a
# hold delay or held dont_touch, and a smaller drive of its family has the
# same pins. Port buffers are dont_touch only so that repair keeps them in
# place. Those of inputs stay buffers here and take a smaller size like the
# logic, but after it, since the logic alone holds too little on a release
# placed near the window's top. An output buffer keeps its size unless its
# port is named in ECO_RECOVERY_OUTPUTS, because it drives the top's wire,
# which the partition's own timing does not see; ports that meet the top's
# ports by abutment have no such wire. The largest saving is tried first.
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

proc outputs {inst} {
  return [llength [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
}

# Signal nets only: every cell's supply pins share a net with the supply
# ports.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [list $iterm $net]
    }
  }
  return $nets
}

proc port_buffer {inst} {
  foreach pair [signal_nets $inst] {
    if {[llength [[lindex $pair 1] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

set recovery_outputs [expr {[info exists ::env(ECO_RECOVERY_OUTPUTS)] ? $::env(ECO_RECOVERY_OUTPUTS) : ""}]

proc resizable_port_buffer {inst} {
  if {![is_buffer_master [$inst getMaster]]} {
    return 0
  }
  foreach pair [signal_nets $inst] {
    lassign $pair iterm net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        return 1
      }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        foreach pattern $::recovery_outputs {
          if {[string match $pattern [$bterm getName]]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [physical_only $master]
      || [outputs $inst] != 1 || [hold_delay $inst] || [clocked $inst]} {
    continue
  }
  set port [port_buffer $inst]
  if {$port ? ![resizable_port_buffer $inst] : [$inst isDoNotTouch]} {
    continue
  }
  set sizes [smaller_sizes $master]
  if {[llength $sizes] > 0} {
    lappend candidates [list $port [expr {[area_um2 $master] - [area_um2 [lindex $sizes 0]]}] $inst $sizes]
  }
}

# resizing
# A size stays only where every path through the cell keeps resize_slack ns
# of setup slack in every scene, hold keeps its margin or what it had, and
# no slew, capacitance or fanout limit is newly broken. A pin that no mode
# times, such as one on the scan enable's tree, keeps its cell.
proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

lassign [cell_area] area free
set start_area $area
puts [format "ECO: utilization %.3f%% before area recovery, %.0f um2 wanted back" [expr {100 * $area / $free}] $wanted]
set violations [electrical_violations]
set recovered 0.0
set tried 0
set lines [list [join {instance port_buffer from to saving_um2 setup_ns hold_ns} "\t"]]
foreach candidate [lsort -integer -index 0 [lsort -real -decreasing -index 1 $candidates]] {
  if {$recovered >= $wanted} {
    break
  }
  lassign $candidate port saving inst sizes
  set pin [sta::db_to_sta_pin [$inst getFirstOutput]]
  set slack [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![timed $slack] || $slack < $resize_slack || ![timed $hold]} {
    continue
  }
  incr tried
  set original [$inst getMaster]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach master $sizes {
    $inst swapMaster $master
    set new_slack [get_property $pin slack_max]
    set new_hold [get_property $pin slack_min]
    if {[timed $new_slack] && $new_slack >= $resize_slack && [timed $new_hold] && $new_hold >= min($hold, $hold_margin)
        && [electrical_violations] <= $violations} {
      break
    }
    $inst swapMaster $original
  }
  $inst setDoNotTouch $held
  if {[$inst getMaster] eq $original} {
    continue
  }
  set saving [expr {[area_um2 $original] - [area_um2 [$inst getMaster]]}]
  set recovered [expr {$recovered + $saving}]
  lappend lines [join [list [$inst getName] $port [$original getName] [[$inst getMaster] getName] [format %.2f $saving] \
    [format %.3f [get_property $pin slack_max]] [format %.3f [get_property $pin slack_min]]] "\t"]
}
write_lines $results/reports/recover_cells.tsv $lines
lassign [cell_area] area free
set figures [list \
  "cells_resized\t[expr {[llength $lines] - 1}]" \
  "cells_tried\t$tried" \
  [format "area_before_um2\t%.1f" $start_area] \
  [format "area_after_um2\t%.1f" $area] \
  [format "area_recovered_um2\t%.1f" $recovered] \
  [format "free_um2\t%.1f" $free] \
  [format "utilization_before_pct\t%.3f" [expr {100 * $start_area / $free}]] \
  [format "utilization_after_pct\t%.3f" [expr {100 * $area / $free}]]]
write_lines $results/reports/recover_figures.tsv $figures
puts [format "ECO: %d of %d cells tried made smaller, %.1f um2 recovered, utilization %.3f%%" \
  [expr {[llength $lines] - 1}] $tried $recovered [expr {100 * $area / $free}]]
if {$recovered < $wanted} {
  fail [format "only %.1f of %.0f um2 recovered" $recovered $wanted]
}
report_scenes $results/reports/recover_after_slack.tsv

# route
# A smaller cell keeps its origin, so it stays legal, but its pins move and
# every net on it is routed again.
check_placement -verbose -report_file_name $results/reports/recover_placement.rpt
set nets [changed_nets $before [net_terms]]
puts "ECO: [destroy_wires $nets] wires taken out of [llength $nets] nets"
global_route -end_incremental
route_edit $results/reports/recover_drc.rpt
repair_edit_antennas $release $results/reports/recover_drc.rpt $results/reports/recover_placement.rpt

check_supply_pins
write_lines $results/reports/recover_nets.txt $nets
save_stage $results recover
