# eoc_top ECO on the routed database: the last setup and hold misses

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/crossings.tcl

set results [required_env FLOW_RESULTS]
set sdc [required_env FLOW_SDC]
set partition_views [required_env FLOW_PARTITION_VIEWS]
file mkdir $results/reports

read_db [required_file $results/route.odb]
define_corners slow fast
foreach corner {slow fast} {
  lassign [dict get $corners $corner] cell_suffix sram_suffix
  read_liberty -corner $corner [required_file $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
  read_liberty -corner $corner [required_file $sram_dir/lib/${sram_master}_$sram_suffix.lib]
  read_liberty -corner $corner [required_file $partition_views/${partition_master}_$corner.lib]
}
set ::clock_tree_built 1
read_sdc_strict $sdc
set_wire_values

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set hold_margin 0.1
set diode sg13g2_antennanp

# parasitics
# Sign-off's own extraction of the top alone where FLOW_SPEF_DIR names a
# run that left one SPEF per corner, else the flow's own extraction.
proc read_parasitics {} {
  if {[info exists ::env(FLOW_SPEF_DIR)] && $::env(FLOW_SPEF_DIR) ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner [required_file $::env(FLOW_SPEF_DIR)/$corner.spef]
    }
  } else {
    extract_routed_parasitics $::results/parasitics/eco_before
  }
}

# Each net's pins with the place of their cells, so that the nets that an
# edit touched can be found afterwards.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

read_parasitics
report_slack $results/reports/eco_before_timing.rpt
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

set before [net_pins]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental

# partition clock balance
# Flat timing counts the test modes' port budgets from the mean clock of all
# registers, nine in ten of them inside the partitions. The tree reaches the
# partitions nearest the root about 0.25 ns before the others at the fast
# corner, which took the acknowledges of those partitions below their hold
# budget in shift (release 1.3: -0.028 ns), while the top alone, timed over
# the partitions' views, saw them pass. Each partition whose acknowledges
# leave early at the fast corner gets buffers at its clk_ro pin, one at a
# time in turn, up to the latest partition. A buffer that would take the slow
# corner's clk_ro skew over both levels past balance_skew, or raise it where
# it is over already, is taken out again: buffers add twice as much there as
# at the fast corner.
proc partition_latency {scene} {
  foreach line [split [read_text [required_file $::partition_views/${::partition_master}_${scene}_latency.txt]] "\n"] {
    if {[lindex $line 0] eq "clk_ro"} {
      return [lrange $line 1 3]
    }
  }
  fail "no clk_ro latency in the $scene view"
}

# A partition's clock as the early arrival of its acknowledges at the fast
# corner, taken through its view so that the slew at its clk_ro pin counts,
# and its earliest and latest register's late arrival at the slow corner
proc partition_clock {pin} {
  set partition [get_full_name [get_cells -of_objects $pin]]
  set acknowledges [get_pins $partition/mx_ack*]
  set sum 0.0
  foreach output $acknowledges {
    set sum [expr {$sum + min([get_property $output arrival_min_rise], [get_property $output arrival_min_fall])}]
  }
  lassign [partition_latency slow] first mean last
  set slow [get_property $pin arrival_max_rise]
  return [list [expr {$sum / [llength $acknowledges]}] [expr {$slow + $first}] [expr {$slow + $last}]]
}

proc slow_skew {pins top_range} {
  lassign $top_range earliest latest
  foreach pin $pins {
    lassign [partition_clock $pin] fast first last
    set earliest [expr {min($earliest, $first)}]
    set latest [expr {max($latest, $last)}]
  }
  return [expr {$latest - $earliest}]
}

proc balance_buffer {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - round(8 * $::row_height * $::microns)}]]]
  set name [string map {/ _} [get_full_name $pin]]_balance
  return [insert_buffer -buffer_cell $::balance_buffer -load_pins [list $pin] -location $location \
    -buffer_name $name -net_name $name]
}

set balance_buffer sg13g2_buf_8
set balance_tolerance 0.02
set balance_skew 0.5
set balance_pins [lmap cell [get_cells -filter "ref_name == $partition_master" *] {get_pins [get_full_name $cell]/clk_ro}]
set top_arrivals {}
foreach pin [all_registers -rise_clock clk_ro -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend top_arrivals [get_property $pin arrival_max_rise]
  }
}
set top_range [list [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals]]
set balance_target 0.0
foreach pin $balance_pins {
  set fast [lindex [partition_clock $pin] 0]
  dict set balance_before [get_full_name $pin] $fast
  set balance_target [expr {max($balance_target, $fast)}]
}
puts [format "ECO: partition acknowledges up to %.3f ns at the fast corner, clk_ro slow skew %.3f ns" \
  $balance_target [slow_skew $balance_pins $top_range]]

set balance_buffers {}
set open [lmap pin $balance_pins {
  expr {$balance_target - [dict get $balance_before [get_full_name $pin]] < $balance_tolerance ? [continue] : $pin}
}]
while {[llength $open] > 0} {
  set still {}
  foreach pin $open {
    set fast [lindex [partition_clock $pin] 0]
    set skew [slow_skew $balance_pins $top_range]
    set buffer [balance_buffer $pin]
    set after [lindex [partition_clock $pin] 0]
    if {[slow_skew $balance_pins $top_range] > max($skew, $balance_skew) + 0.001
        || $after - $balance_target > $balance_target - $fast} {
      remove_buffers $buffer
      continue
    }
    lappend balance_buffers $buffer
    if {$balance_target - $after >= $balance_tolerance} {
      lappend still $pin
    }
  }
  set open $still
}
foreach buffer $balance_buffers {
  set_dont_touch $buffer
}
foreach pin $balance_pins {
  puts [format "ECO: %s acknowledges at %.3f to %.3f ns" [get_full_name $pin] \
    [dict get $balance_before [get_full_name $pin]] [lindex [partition_clock $pin] 0]]
}
puts [format "ECO: %d clock balance buffers, slow skew %.3f ns" [llength $balance_buffers] [slow_skew $balance_pins $top_range]]

# buffers at the partitions
# The partitions' abstract shows the router no gate below Metal4, so no
# check in this flow sees what a top-level wire into a partition does to
# the gate behind the pin, while sign-off counts it on every layer (release
# 1.3's top: 203.91 against 200 on Metal3 into cfg_latency[0]). A diode right
# under the pin did not settle it, as the router joined the diode on Metal4
# and left 545 on Metal3. Each data input of a partition that a top-level
# cell drives from afar gets a buffer of its own near the pin, so that the
# pin's net stays short and the long wire ends at a gate that the check sees.
set pin_buffer sg13g2_buf_2
set pin_reach [expr {round(40 * $microns)}]
set pin_buffers 0
foreach partition [get_cells -filter "ref_name == $partition_master" *] {
  foreach iterm [[sta::sta_to_db_inst $partition] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {$other ne $iterm && [[[$other getInst] getMaster] getName] ne $diode} {
        incr loads
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {$loads == 0 && abs($driver_x - $x) + abs($driver_y - $y) <= $pin_reach} {
      continue
    }
    set name [string map {/ _ [ _ ] _} [get_full_name $partition]_[[$iterm getMTerm] getName]]_pin
    set buffer [insert_buffer -buffer_cell $pin_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - round(8 * $row_height * $microns)}]]] \
      -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    incr pin_buffers
  }
}
puts "ECO: $pin_buffers partition inputs buffered at the pin"

# repair
# Slew on the extracted wires first: a few long nets pass on the global
# routes' estimate and miss the limit once extracted.
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# shift hold
# The extracted clock trees differ from the clock tree stage's estimates:
# at the top, crossings padded for shift there missed hold by up to 0.43 ns
# once extracted. Hold is repaired in shift once more on these wires.
set functional_setup [sta::worst_slack -max]
set bounds [crossing_bounds $sdc]
read_shift_constraints $shift_hold_skip_ports
set_crossing_bounds $bounds
report_slack $results/reports/eco_shift_before_timing.rpt
set shift_before [sta::worst_slack -min]
repair_timing -hold -hold_margin $hold_margin

# diodes at the partitions
# Each partition input that a top-level cell drives also gets a diode right
# under the pin, with its pin on the pin's Metal2 column. A route stage diode
# still on the pin's net goes. The clock pins, which get no buffer above,
# rely on this diode alone. The inputs lie one site apart, so the diodes are
# staggered over the rows nearest the partition, and cells on those sites
# move aside.
set diode_master [[ord::get_db] findMaster $diode]
set diode_pin [[$diode_master findMTerm A] getBBox]
set diode_offset [expr {([$diode_pin xMin] + [$diode_pin xMax]) / 2}]
set diode_width [$diode_master getWidth]
set site [expr {round($site_width * $microns)}]
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient]
}]
set pin_diodes {}
set pin_diode_names {}
set diode_spans {}
set diodes_added 0
set diodes_removed 0
foreach partition [get_cells -filter "ref_name == $partition_master" *] {
  set inst [sta::sta_to_db_inst $partition]
  set edge [[$inst getBBox] yMin]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set cells 0
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      incr cells [expr {![$master isBlock] && [$master getName] ne $diode}]
    }
    if {$cells > 0} {
      lassign [$iterm getAvgXY] found x y
      lappend inputs [list $x $iterm]
    }
  }
  foreach input [lsort -integer -index 0 $inputs] {
    lassign $input x iterm
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] getName] eq $diode && [regexp {^antenna_(block|eco)_} [$cell getName]]} {
        odb::dbInst_destroy $cell
        incr diodes_removed
      }
    }
    set under [lsort -integer -decreasing -index 2 [lmap row $rows {
      lassign $row row_left row_right row_bottom row_top
      expr {$row_top <= $edge && $row_left <= $x && $x <= $row_right ? $row : [continue]}
    }]]
    set spot ""
    foreach row [lrange $under 0 3] {
      lassign $row row_left row_right row_bottom row_top orient
      set left [expr {$row_left + round(double($x - $diode_offset - $row_left) / $site) * $site}]
      set left [expr {max($row_left, min($left, $row_right - $diode_width))}]
      set free 1
      foreach span [expr {[dict exists $diode_spans $row_bottom] ? [dict get $diode_spans $row_bottom] : {}}] {
        if {$left < [lindex $span 1] && [lindex $span 0] < $left + $diode_width} {
          set free 0
        }
      }
      if {$free} {
        set spot [list $left $row_bottom $orient]
        break
      }
    }
    if {$spot eq ""} {
      fail "no site for a diode under [get_full_name $partition]/[[$iterm getMTerm] getName]"
    }
    lassign $spot left bottom orient
    dict lappend diode_spans $bottom [list $left [expr {$left + $diode_width}]]
    set cell [odb::dbInst_create $block $diode_master antenna_pin_$diodes_added]
    $cell setOrient $orient
    $cell setLocation $left $bottom
    $cell setPlacementStatus PLACED
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      }
    }
    incr diodes_added
    lappend pin_diodes $cell
    dict set pin_diode_names [$cell getName] 1
  }
}

# A diode keeps its site unless a fixed cell or another such diode holds it.
set diode_sites {}
foreach cell $pin_diodes {
  dict lappend diode_sites [lindex [$cell getLocation] 1] $cell
}
set aside {}
set held {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $diode_sites [$box yMin]]} {
    continue
  }
  foreach cell [dict get $diode_sites [$box yMin]] {
    set left [lindex [$cell getLocation] 0]
    if {$cell eq $inst || [$box xMax] <= $left || [$box xMin] >= $left + $diode_width} {
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $pin_diode_names [$inst getName]]} {
      dict set held [$cell getName] 1
    } else {
      dict set aside [$inst getName] 1
    }
  }
}
puts "ECO: $diodes_added diodes under partition inputs for $diodes_removed beside them,\
  [dict size $aside] cells moved aside, [dict size $held] diodes left to the placer"

# Cells that the repair left alone are locked while the new and resized ones
# find legal places.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $aside $name] || [dict exists $held $name]} {
    continue
  }
  if {([dict exists $pin_diode_names $name] && [$inst getPlacementStatus] eq "PLACED")
      || ([dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
          && [lrange [dict get $placed $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]])} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# The wires of every net whose pins changed or moved are taken out, so that
# the router makes them anew from the updated global routes.
set after [net_pins]
set touched {}
dict for {name terms} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
global_route -end_incremental
puts "ECO: [llength $touched] nets to route again, [expr {[llength [$block getInsts]] - [dict size $placed]}] cells more"

# detailed route
# Rerouted nets can break antenna rules again, so diodes and routing repeat
# until the check is clean.
if {[llength $touched] > 0} {
  detailed_route -output_drc $results/reports/eco_drc.rpt -or_seed 1 -verbose 1
  for {set round 0} {[check_antennas] > 0} {incr round} {
    if {$round == 3} {
      fail "antenna violations left after $round rounds"
    }
    global_route -start_incremental
    repair_antennas $diode -ratio_margin 30
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $results/reports/eco_drc.rpt -or_seed 1 -verbose 1
  }
}

check_placement -verbose -report_file_name $results/reports/eco_placement.rpt
check_supply_pins
save_stage $results eco

# The SPEF of an earlier run lacks the new wires, so the check after the ECO
# extracts them again. The session is in shift mode now;
# the finish stage reports the functional mode.
extract_routed_parasitics $results/parasitics/eco
report_slack $results/reports/eco_shift_timing.rpt
puts [format "ECO: functional setup worst slack %.3f to %.3f ns, hold worst slack %.3f ns before" \
  $setup_before $functional_setup $hold_before]
puts [format "ECO: shift hold worst slack %.3f to %.3f ns" $shift_before [sta::worst_slack -min]]
