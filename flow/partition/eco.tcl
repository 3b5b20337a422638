# eoc_partition ECO on the routed database: the last setup and hold misses

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
set sdc [required_env FLOW_SDC]
file mkdir $results/reports

read_db [required_file $results/route.odb]
define_corners slow fast
foreach corner {slow fast} {
  lassign [dict get $corners $corner] cell_suffix sram_suffix
  read_liberty -corner $corner [required_file $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
  read_liberty -corner $corner [required_file $sram_dir/lib/${sram_master}_$sram_suffix.lib]
}
set ::clock_tree_built 1
read_sdc_strict $sdc
set_wire_values

set block [ord::get_db_block]
set hold_margin 0.1
set hold_buffer sg13g2_buf_1
set hold_setup_reserve 0.3
set diode sg13g2_antennanp

# parasitics
# Sign-off's own extraction where FLOW_SPEF_DIR names a run that left one
# SPEF per corner, else the flow's own extraction.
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

# hold mending
# Each end still under the margin on the extracted wires gets a buffer in
# front of it, round by round. repair_timing -hold also pads every end that
# meets the margin narrowly, some 260 cells for a score of misses here,
# which the rows cannot spare. Ends on dont_touch nets or with too little
# setup slack for a buffer, and ends still short after the rounds, are left
# to it.
proc mend_hold {margin} {
  for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
    set mended 0
    foreach name [lsort -unique $ends] {
      set pin [get_ports -quiet $name]
      if {$pin eq ""} {
        set pin [get_pins $name]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] isDoNotTouch]
          || [get_property $pin slack_max] < $::hold_setup_reserve} {
        continue
      }
      insert_buffer -buffer_cell $::hold_buffer -load_pins $pin -buffer_name hold -net_name hold_net
      incr mended
    }
    puts "hold mending, round $round: [llength [lsort -unique $ends]] ends under $margin ns, $mended buffered"
    if {$mended == 0} {
      break
    }
  }
  if {[sta::worst_slack -min] < $margin} {
    repair_timing -hold -hold_margin $margin
  }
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
mend_hold $hold_margin

# shift hold
# The extracted clock trees differ from the clock tree stage's estimates:
# at the top, crossings padded for shift there missed hold by up to 0.43 ns
# once extracted. Hold is repaired in shift once more on these wires.
set functional_setup [sta::worst_slack -max]
read_shift_constraints $shift_hold_skip_ports
report_slack $results/reports/eco_shift_before_timing.rpt
set shift_before [sta::worst_slack -min]
mend_hold $hold_margin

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
