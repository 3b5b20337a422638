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

# repair
# Slew on the extracted wires first: a few long nets pass on the global
# routes' estimate and miss the limit once extracted.
global_route -start_incremental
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
# A repair that splits a net into a partition input leaves the route
# stage's diode on the other part, and the pin's part breaks the antenna
# rule unseen (release 1.3's top: 203.91 against 200 on Metal3 into
# cfg_latency[0]). Each partition input whose net has a top-level cell and
# no diode gets one beside the pin again.
set diode_master [[ord::get_db] findMaster $diode]
set microns [$block getDbUnitsPerMicron]
set diodes_added 0
foreach partition [get_cells -filter "ref_name == $partition_master" *] {
  set inst [sta::sta_to_db_inst $partition]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set cells 0
    set diodes 0
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master getName] eq $diode} {
        incr diodes
      } else {
        incr cells
      }
    }
    if {$cells == 0 || $diodes > 0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set cell [odb::dbInst_create $block $diode_master antenna_eco_$diodes_added]
    $cell setLocation $x [expr {[$box yMin] - 2 * round($row_height * $microns)}]
    $cell setPlacementStatus PLACED
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      }
    }
    incr diodes_added
  }
}
puts "ECO: $diodes_added diodes at partition inputs"

# Cells that the repair left alone are locked while the new and resized ones
# find legal places.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lrange [dict get $placed $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
