# Area recovery on a routed release before an ECO adds its cells: repair
# buffers and inverter pairs that no longer pay are taken out one at a time,
# and tie cells of neighbouring SRAM pins are shared. Each edit is a trial
# that is taken back unless every limit below still holds.
#
# An edit leaves nets without wires, whose extraction is gone, so this stage
# times every mode at the slow and fast corners on the placement's
# estimates, and asks unbuffer_slack ns of setup slack where extraction
# would ask resize_slack. The repair stage times the finished ECO on
# extraction again.

source [file dirname [info script]]/common.tcl
source [required_file [required_env FLOW_HOOKS]/trial.tcl]

set results [required_env FLOW_RESULTS]
file mkdir $results/reports
eco_load [required_env ECO_START] {slow fast}
set ::clock_tree_built 1
foreach mode $::eco_modes {
  set_mode $mode
  read_sdc_strict [mode_constraints $mode]
}
set_wire_values
foreach mode $::eco_modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
  }
}
estimate_parasitics -placement
report_scenes $results/reports/unbuffer_before_slack.tsv

set block [ord::get_db_block]
set wanted [required_env ECO_UNBUFFER_UM2]
set unbuffer_slack 0.8
set before [net_terms]
routing_layers
global_route -start_incremental

proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# An instance's signal pins: input net, output net
proc buffer_nets {inst} {
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set in $net
    } elseif {[$iterm isOutputSignal]} {
      set out $net
    }
  }
  return [list $in $out]
}

# Hold slack of each input pin on a net, by instance and pin name
proc sink_holds {net} {
  set holds {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend holds [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [get_property [sta::db_to_sta_pin $iterm] slack_min]]
    }
  }
  return $holds
}

# Hold at each former sink keeps its margin, or what it had if that was less
proc kept_holds {holds} {
  set block [ord::get_db_block]
  foreach hold $holds {
    lassign $hold name pin slack
    if {![timed $slack]} {
      continue
    }
    set after [get_property [sta::db_to_sta_pin [[$block findInst $name] findITerm $pin]] slack_min]
    if {![timed $after] || $after < min($slack, $::hold_margin)} {
      return 0
    }
  }
  return 1
}

# Setup at a pin keeps unbuffer_slack, or the pin is untimed by every mode
proc kept_setup {iterm} {
  set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
  return [expr {![timed $slack] || $slack >= $::unbuffer_slack}]
}

lassign [cell_area] area free
set start_area $area
puts [format "ECO: utilization %.3f%% before buffer removal and tie sharing, %.0f um2 wanted back" \
  [expr {100 * $area / $free}] $wanted]
set violations [electrical_violations]
set recovered 0.0

# buffers
# A candidate is a buffer of repair on a signal net: not a port's, not on a
# clock, not a delay cell and not dont_touch, with at least unbuffer_slack
# of setup slack, and whose driver would drive at most fanout_limit sinks
# without it. The most slack goes first. A removal stays where the driver's
# pin keeps unbuffer_slack, every former sink keeps its hold, and no slew,
# capacitance or fanout limit is newly broken. Buffers of hold repair count
# too: where their sinks keep the hold margin without them, they pad more
# than the margin asks.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![is_buffer_master $master] || [string match sg13g2_dlygate* [$master getName]]
      || [$inst isDoNotTouch]} {
    continue
  }
  lassign [buffer_nets $inst] in out
  if {$in eq "" || $out eq "" || [$in getSigType] eq "CLOCK" || [$out getSigType] eq "CLOCK"
      || [llength [$in getBTerms]] > 0 || [llength [$out getBTerms]] > 0 || [net_driver $in] eq ""} {
    continue
  }
  if {[sink_count $in] - 1 + [sink_count $out] > $fanout_limit} {
    continue
  }
  set slack [get_property [sta::db_to_sta_pin [$inst getFirstOutput]] slack_max]
  if {[timed $slack] && $slack >= $unbuffer_slack} {
    lappend candidates [list $slack [$inst getName]]
  }
}

set lines [list [join {instance master saving_um2 driver_setup_ns} "\t"]]
set tried 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$recovered >= $wanted} {
    break
  }
  set inst [$block findInst [lindex $candidate 1]]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [buffer_nets $inst] in out
  set driver [net_driver $in]
  set driver_inst [$driver getInst]
  set driver_pin [[$driver getMTerm] getName]
  set holds [sink_holds $out]
  set master [$inst getMaster]
  set name [$inst getName]
  incr tried
  trial_begin
  remove_buffers [list $name]
  set driver [$driver_inst findITerm $driver_pin]
  if {[$block findInst $name] eq "NULL" && [kept_setup $driver] && [kept_holds $holds] && [electrical_violations] <= $violations} {
    trial_keep
    set saving [area_um2 $master]
    set recovered [expr {$recovered + $saving}]
    lappend lines [join [list $name [$master getName] [format %.2f $saving] \
      [format %.3f [get_property [sta::db_to_sta_pin $driver] slack_max]]] "\t"]
  } else {
    trial_undo
  }
}
set buffers_removed [expr {[llength $lines] - 1}]
set buffers_tried $tried
write_lines $results/reports/unbuffer_buffers.tsv $lines
puts [format "ECO: %d of %d buffers taken out, %.1f um2" $buffers_removed $tried $recovered]

# inverter pairs
# Repair also strings inverter pairs. A pair qualifies where the first
# inverter drives only the second, neither is dont_touch, no net of it
# meets a port or a clock, and the first inverter's driver would drive at
# most fanout_limit sinks without it. The pair's sinks move to that driver,
# and the removal stays under the same limits as a buffer's.
proc inverter_master {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_inverter]}]
}

proc plain_net {net} {
  return [expr {$net ne "" && [$net getSigType] ni {CLOCK POWER GROUND} && [llength [$net getBTerms]] == 0}]
}

set pairs {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![inverter_master [$inst getMaster]]} {
    continue
  }
  lassign [buffer_nets $inst] in middle
  if {![plain_net $in] || ![plain_net $middle] || [net_driver $in] eq ""} {
    continue
  }
  set sinks [lmap iterm [$middle getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] != 1} {
    continue
  }
  set second [[lindex $sinks 0] getInst]
  if {[$second isDoNotTouch] || ![inverter_master [$second getMaster]]} {
    continue
  }
  lassign [buffer_nets $second] unused out
  if {![plain_net $out] || [sink_count $in] - 1 + [sink_count $out] > $fanout_limit} {
    continue
  }
  set slack [get_property [sta::db_to_sta_pin [$second getFirstOutput]] slack_max]
  if {[timed $slack] && $slack >= $unbuffer_slack} {
    lappend pairs [list $slack [$inst getName] [$second getName]]
  }
}

set pair_lines [list [join {first second saving_um2 driver_setup_ns} "\t"]]
set pairs_tried 0
foreach pair [lsort -real -decreasing -index 0 $pairs] {
  lassign $pair slack first_name second_name
  set first [$block findInst $first_name]
  set second [$block findInst $second_name]
  if {$first eq "NULL" || $second eq "NULL"} {
    continue
  }
  lassign [buffer_nets $first] in middle
  lassign [buffer_nets $second] unused out
  if {$middle ne $unused} {
    continue
  }
  set driver [net_driver $in]
  set driver_inst [$driver getInst]
  set driver_pin [[$driver getMTerm] getName]
  set holds [sink_holds $out]
  set saving [expr {[area_um2 [$first getMaster]] + [area_um2 [$second getMaster]]}]
  incr pairs_tried
  trial_begin
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  odb::dbNet_destroy $middle
  odb::dbNet_destroy $out
  set driver [$driver_inst findITerm $driver_pin]
  if {[kept_setup $driver] && [kept_holds $holds] && [electrical_violations] <= $violations} {
    trial_keep
    set recovered [expr {$recovered + $saving}]
    lappend pair_lines [join [list $first_name $second_name [format %.2f $saving] \
      [format %.3f [get_property [sta::db_to_sta_pin $driver] slack_max]]] "\t"]
  } else {
    trial_undo
  }
}
set pairs_removed [expr {[llength $pair_lines] - 1}]
write_lines $results/reports/unbuffer_pairs.tsv $pair_lines
puts [format "ECO: %d of %d inverter pairs taken out, %.1f um2 recovered so far" $pairs_removed $pairs_tried $recovered]

# tie cells
# Each constant pin of an SRAM has a tie cell of its own. Ties of one master
# whose single sinks are pins of the same SRAM, in order along its edge,
# are shared in runs of up to fanout_limit pins spanning at most
# tie_share_span um: the run's middle tie drives them all, and the others go.
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni [lmap {value tie} $tie_cells {lindex $tie 0}] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set sink [lindex $sinks 0]
  if {![[[$sink getInst] getMaster] isBlock]} {
    continue
  }
  set box [$sink getBBox]
  dict lappend groups [list [$master getName] [[$sink getInst] getName] [$box yMin]] \
    [list [$box xMin] [$inst getName] [[$sink getInst] getName] [[$sink getMTerm] getName]]
}

set microns [$block getDbUnitsPerMicron]
set tie_share_span 20.0
set span [expr {round($tie_share_span * $microns)}]
set tie_lines [list [join {tie_removed shared_tie sram pin saving_um2} "\t"]]
set ties_removed 0
dict for {key members} $groups {
  set members [lsort -integer -index 0 $members]
  set runs {}
  set run {}
  foreach member $members {
    if {[llength $run] > 0 && ([llength $run] == $fanout_limit || [lindex $member 0] - [lindex $run 0 0] > $span)} {
      lappend runs $run
      set run {}
    }
    lappend run $member
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  foreach run $runs {
    if {[llength $run] < 2} {
      continue
    }
    set keep [lindex $run [expr {[llength $run] / 2}]]
    set keeper [$block findInst [lindex $keep 1]]
    set shared [[$keeper getFirstOutput] getNet]
    trial_begin
    set saving 0.0
    foreach member $run {
      if {$member eq $keep} {
        continue
      }
      lassign $member x tie sram pin
      set tie_inst [$block findInst $tie]
      set old [[$tie_inst getFirstOutput] getNet]
      set sink [[$block findInst $sram] findITerm $pin]
      $sink disconnect
      $sink connect $shared
      set saving [expr {$saving + [area_um2 [$tie_inst getMaster]]}]
      odb::dbInst_destroy $tie_inst
      odb::dbNet_destroy $old
    }
    if {[electrical_violations] <= $violations} {
      trial_keep
      set recovered [expr {$recovered + $saving}]
      foreach member $run {
        if {$member ne $keep} {
          lassign $member x tie sram pin
          lappend tie_lines [join [list $tie [lindex $keep 1] $sram $pin \
            [format %.2f [expr {$saving / ([llength $run] - 1)}]]] "\t"]
          incr ties_removed
        }
      }
    } else {
      trial_undo
    }
  }
}
write_lines $results/reports/unbuffer_ties.tsv $tie_lines
puts [format "ECO: %d tie cells shared out, %.1f um2 recovered in all" $ties_removed $recovered]

lassign [cell_area] area free
set figures [list \
  "buffers_removed\t$buffers_removed" \
  "buffers_tried\t$buffers_tried" \
  "inverter_pairs_removed\t$pairs_removed" \
  "ties_removed\t$ties_removed" \
  [format "area_before_um2\t%.1f" $start_area] \
  [format "area_after_um2\t%.1f" $area] \
  [format "area_recovered_um2\t%.1f" $recovered] \
  [format "free_um2\t%.1f" $free] \
  [format "utilization_before_pct\t%.3f" [expr {100 * $start_area / $free}]] \
  [format "utilization_after_pct\t%.3f" [expr {100 * $area / $free}]]]
write_lines $results/reports/unbuffer_figures.tsv $figures
puts [format "ECO: utilization %.3f%% after buffer removal and tie sharing" [expr {100 * $area / $free}]]
if {$recovered < $wanted} {
  fail [format "only %.1f of %.0f um2 recovered" $recovered $wanted]
}
report_scenes $results/reports/unbuffer_after_slack.tsv

# route
# No cell moves: the nets of the removed buffers and ties are routed again.
set release {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set release [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus] [$inst getOrient]]
}
check_placement -verbose -report_file_name $results/reports/unbuffer_placement.rpt
set nets [changed_nets $before [net_terms]]
puts "ECO: [destroy_wires $nets] wires taken out of [llength $nets] nets"
global_route -end_incremental
route_edit $results/reports/unbuffer_drc.rpt
repair_edit_antennas $release $results/reports/unbuffer_drc.rpt $results/reports/unbuffer_placement.rpt

check_supply_pins
write_lines $results/reports/unbuffer_nets.txt $nets
save_stage $results unbuffer
