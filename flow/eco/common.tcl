# Procedures shared by the ECO stages

source [file dirname [info script]]/../common.tcl
source [required_file [required_env FLOW_SETTINGS]]
source [file dirname [info script]]/settings.tcl

# Liberty files of a corner; at the top the partition's own view comes with
# them.
proc corner_libraries {corner} {
  lassign [dict get $::corners $corner] cell_suffix sram_suffix
  set files [list $::platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib $::sram_dir/lib/${::sram_master}_$sram_suffix.lib]
  if {[info exists ::env(FLOW_PARTITION_VIEWS)]} {
    lappend files $::env(FLOW_PARTITION_VIEWS)/${::partition_master}_$corner.lib
  }
  return [lmap file $files {required_file $file}]
}

# A stage's database with the libraries of the given corners
proc eco_load {path corners} {
  read_db [required_file $path]
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
  }
}

proc mode_constraints {mode} {
  return [required_env [dict get {func FLOW_SDC shift FLOW_SHIFT_SDC capture FLOW_CAPTURE_SDC} $mode]]
}

# Every mode's constraints, timed at the slow and fast corners as scenes
# MODE_CORNER on sign-off's parasitics. For repair, the top's functional
# crossing bounds are set again in the test modes, as in the release's
# repair; reports go without them, as sign-off times the test modes.
proc time_modes {folder bounded} {
  set ::clock_tree_built 1
  set bounds {}
  foreach mode $::eco_modes {
    set_mode $mode
    read_sdc_strict [mode_constraints $mode]
    if {$bounded && $mode eq "func" && [info procs crossing_bounds] ne ""} {
      set bounds [crossing_bounds [mode_constraints func]]
    } elseif {[llength $bounds] > 0} {
      set_crossing_bounds $bounds
    }
  }
  set_wire_values
  time_scenes $folder
}

# Each extraction is read under names of its own, and the scenes are made
# anew on it.
set extractions 0
proc time_scenes {folder} {
  incr ::extractions
  signoff_parasitics $folder $::extractions
  foreach mode $::eco_modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] -spef ${corner}_$::extractions
    }
  }
  set_scene func_slow
}

proc scene_names {} {
  return [lsort -unique [lmap scene [get_scenes] {get_name $scene}]]
}

# Worst setup and hold slack of every scene, to set beside sign-off's
proc report_scenes {path} {
  set lines [list [join {scene setup_ns hold_ns} "\t"]]
  foreach scene [scene_names] {
    lappend lines [join [list $scene [format %.3f [sta::worst_slack -max -scene $scene]] \
      [format %.3f [sta::worst_slack -min -scene $scene]]] "\t"]
  }
  write_lines $path $lines
  puts [join $lines "\n"]
}

proc area_um2 {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
}

# Standard-cell area and the free core, as the utilization check counts
# them: fill, decap, taps and diodes are left out, and so are macros and
# hard blockages.
proc cell_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {[$core dx] * double([$core dy])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set free [expr {$free - [overlap [$inst getBBox] $core]}]
    } elseif {[string match CORE* [$master getType]] && ![physical_only $master]} {
      set area [expr {$area + [area_um2 $master]}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set free [expr {$free - [overlap [$blockage getBBox] $core]}]
    }
  }
  set microns [$block getDbUnitsPerMicron]
  return [list $area [expr {$free / $microns / $microns}]]
}

proc physical_only {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    return 1
  }
  foreach pattern $::physical_only_patterns {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return [string match *tap* [$master getName]]
}

proc overlap {box core} {
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * double($dy) : 0.0}]
}

# database objects
proc unique_inst {master name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    fail "instance $name exists already"
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    fail "no master $master for $name"
  }
  return [odb::dbInst_create $block $cell $name]
}

proc unique_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc required_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sink_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A delay cell of hold repair
proc hold_delay {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

# A buffer, inverter or hold delay: scan steps pass through these, as
# repair leaves inverter pairs on them.
proc repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {[hold_delay $inst] || ($cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]))}]
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts -nonewline $channel [join $lines "\n"]
  if {[llength $lines] > 0} {
    puts $channel ""
  }
  close $channel
}

proc read_lines {path} {
  return [lsearch -all -inline -not -exact [split [read_text [required_file $path]] "\n"] ""]
}

# Each signal net's pins with the place and master of their cells, so that
# the nets that an edit touched can be found afterwards.
proc net_terms {} {
  set terms {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set terms [$net getName] [lsort $pins]
  }
  return $terms
}

proc changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Cells of the released database: name, master, place and status
proc start_cells {path} {
  set cells {}
  foreach line [read_lines $path] {
    lassign [split $line "\t"] name master x y status orient
    dict set cells $name [list $master $x $y $status $orient]
  }
  return $cells
}

# In legalization the release's cells are put back where they stood, since
# repair shifts neighbours to make room for its buffers, and locked. Only
# new cells move, and only where they must give way.
proc legalize_edit {release report} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $release $name]} {
      continue
    }
    lassign [dict get $release $name] master x y status orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "ECO: [llength $locked] cells locked, [expr {[llength [[ord::get_db_block] getInsts]] - [llength $locked]}] free"
  detailed_placement
  unlock $locked
  check_placement -verbose -report_file_name $report
  global_connect
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The route stage's layers and global-route adjustments of the release
proc routing_layers {} {
  set_routing_layers -signal [join $::signal_layers -]
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-[lindex $::signal_layers end] 0.15
}

# Opens an incremental global route in which the given nets count as edited.
# A net edited in an earlier session is unknown to the router, so one of its
# pins is taken off and put back, which the router notes.
proc start_route_edit {names} {
  global_route -start_incremental
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    } elseif {[llength [$net getBTerms]] > 0} {
      set bterm [lindex [$net getBTerms] 0]
      $bterm disconnect
      $bterm connect $net
    }
  }
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Detailed route of what the edit left open. A pin without an access point
# (DRT-1231) has stopped ECO routes on nets that were not touched: the nets
# of the cells that the message names lose their wires too, and the route
# runs again.
proc route_edit {report} {
  set block [ord::get_db_block]
  for {set try 1} {1} {incr try} {
    if {![catch {detailed_route -output_drc $report -or_seed 1 -verbose 1} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $try == $::route_tries} {
      fail "detailed route: $message"
    }
    set names {}
    foreach word [regexp -all -inline {[^\s/]+} $message] {
      set inst [$block findInst $word]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend names [[$iterm getNet] getName]
          }
        }
      }
    }
    if {[llength $names] == 0} {
      fail "detailed route: $message"
    }
    puts "ECO: DRT-1231, routing [llength $names] nets of the named cells again"
    start_route_edit $names
    destroy_wires $names
    global_route -end_incremental
  }
}

# Diodes and routing repeat until the antenna check is clean, because
# rerouted long nets can break the rules again.
proc repair_edit_antennas {release report placement_report} {
  for {set round 0} {[check_antennas] > 0} {incr round} {
    if {$round == $::antenna_rounds} {
      fail "antenna violations left after $round rounds"
    }
    global_route -start_incremental
    repair_antennas $::diode -ratio_margin 30
    legalize_edit $release $placement_report
    global_route -end_incremental
    route_edit $report
  }
}

# Sign-off's parasitics: the kit's cut resistance, the kit's extraction
# rules, and capacitance scaled for each corner
proc signoff_parasitics {folder tag} {
  file mkdir $folder
  restore_cut_resistance
  extract_parasitics -ext_model_file [required_file $::extraction_rules]
  write_spef $folder/nominal.spef
  foreach corner {slow fast} {
    write_corner_spef $folder/nominal.spef $corner $folder/$corner.spef
    read_spef -name ${corner}_$tag $folder/$corner.spef
  }
  file delete $folder/nominal.spef
}
