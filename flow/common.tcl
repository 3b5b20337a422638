# Kit views, corners and helpers shared by every stage

set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set site CoreSite
set row_height 3.78
set site_width 0.48

# corners: cell library suffix and SRAM library suffix
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# scan twins of the kit's flops
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# cells that utilization leaves out
set physical_only_patterns {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc required_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc read_kit_lefs {args} {
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef {*}$args] {
    read_lef [required_file $lef]
  }
}

proc read_corner_libraries {corner args} {
  lassign [dict get $::corners $corner] cell_suffix sram_suffix
  read_liberty [required_file $::platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
  read_liberty [required_file $::sram_dir/lib/${::sram_master}_$sram_suffix.lib]
  foreach lib $args {
    read_liberty [required_file $lib]
  }
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
}

# The kit's cells sit on a 0.48 x 0.42 grid on Metal1 to Metal5, which the
# platform's own tracks miss.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# SDC getters that match nothing stop the run. A constraint on a port or
# pin that synthesis renamed would else be dropped with only a warning.
proc read_sdc_strict {path} {
  set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  foreach getter $getters {
    rename ::$getter ::unchecked_$getter
    proc ::$getter {args} [string map [list GETTER $getter] {
      set objects [::unchecked_GETTER {*}$args]
      if {[llength $objects] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "GETTER $args matches nothing"
      }
      return $objects
    }]
  }
  set status [catch {read_sdc [required_file $path]} message]
  foreach getter $getters {
    rename ::$getter {}
    rename ::unchecked_$getter ::$getter
  }
  if {$status} {
    fail "$path: $message"
  }
}

# check_setup lists three kinds of pin that are no data endpoints: the output
# port of a forwarded clock, which carries its generated clock; a scan flop's
# SCD before the chains are stitched, which is on no net; and a pin or port
# fed straight from a pin that a hardened block's model leaves untimed, such
# as an output that the block ties to a constant. These are taken off the
# findings and listed; every other finding stops the run.
proc check_constraints {report} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report.raw
  set findings {}
  set skipped {}
  set heading ""
  foreach line [split [read_text $report.raw] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [skipped_endpoint $name $clock_ports]} {
      lappend skipped $name
      continue
    }
    if {[regexp {^\s+\S} $line]} {
      lappend findings $heading $line
      set heading ""
    } elseif {[string trim $line] ne ""} {
      set heading $line
    }
  }
  set channel [open $report w]
  puts $channel [join [lsearch -all -inline -not -exact $findings ""] "\n"]
  close $channel
  puts "constraint check: [llength $skipped] endpoints taken off: [lrange $skipped 0 5] ..."
  if {[llength $findings] > 0} {
    puts [read_text $report]
    fail "constraint check found gaps, see $report"
  }
}

proc skipped_endpoint {name clock_ports} {
  if {$name in $clock_ports} {
    return 1
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    return 0
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net in {"" NULL}} {
    return 1
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  return [expr {[get_property [get_cells -of_objects $drivers] is_macro] \
    && [llength [get_timing_edges -to $drivers]] == 0}]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Every supply pin of every instance must be on a net after global_connect.
proc check_supply_pins {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    fail "[llength $loose] unconnected supply pins, first: [lrange $loose 0 9]"
  }
}

proc is_buffer_master {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# A net that a tie cell drives, directly or through buffers and inverters
proc tied_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# A port whose net holds nothing but the port and one buffer
proc port_buffered {bterm} {
  set iterms [[$bterm getNet] getITerms]
  return [expr {[llength $iterms] == 1 && [is_buffer_master [[[lindex $iterms 0] getInst] getMaster]]}]
}

# Every port gets a buffer of its own at its pin: buffer_ports places most,
# and insert_buffer those that it leaves out (inputs under case analysis
# such as test_mode, scan_en and scan_in). These take master unless masters
# (a dict of port and cell) names another. Clock inputs are left to the
# clock tree, tied outputs and inputs that nothing reads yet (free scan
# inputs) to scan stitching, and dont_touch nets to whoever marked them.
# Timing repair removes and remaps buffers that it did not place itself, so
# every port buffer is dont_touch. Returns the ports that insert_buffer took.
proc buffer_every_port {master {masters {}}} {
  buffer_ports -inputs -outputs -buffer_cell $master

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inserted {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports
        || [$net isDoNotTouch] || [llength [$net getITerms]] == 0 || [tied_net $net]} {
      continue
    }
    if {![port_buffered $bterm]} {
      set cell [expr {[dict exists $masters $name] ? [dict get $masters $name] : $master}]
      lassign [$bterm getFirstPinLocation] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set label [string map {[ _ ] _} $name]
      if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $location \
          -buffer_name ${label}_port_buffer -net_name ${label}_port_net
      } else {
        insert_buffer -buffer_cell $cell -load_pins [get_ports $name] -location $location \
          -buffer_name ${label}_port_buffer -net_name ${label}_port_net
      }
      lappend inserted $name
    }
    [[lindex [[$bterm getNet] getITerms] 0] getInst] setDoNotTouch 1
  }
  return $inserted
}

# The scan shift constraints in place of the functional ones, for hold
# repair. The functional constraints hold scan_en at 0, so no chain step has
# a hold check under them. Ports in skip_ports are left out of the repair.
# Parasitics stay as they are.
proc read_shift_constraints {skip_ports} {
  set_mode shift
  read_sdc_strict [required_env FLOW_SHIFT_SDC]
  if {[llength $skip_ports] > 0} {
    set_false_path -hold -to [get_ports $skip_ports]
  }
}

proc load_stage {results stage corner args} {
  read_db [required_file $results/$stage.odb]
  read_corner_libraries $corner {*}$args
}

proc save_stage {results stage} {
  write_db $results/$stage.odb
  write_def $results/$stage.def
}

proc report_slack {report} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_wns -digits 3 >> $report
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_design_area >> $report
  puts [format "timing: setup worst slack %.3f ns, tns %.3f ns, hold worst slack %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Parasitics for the hand-off views
# The flow's wire values set via resistance to a tenth of the kit's, and the
# extraction takes it from the database, so the technology LEF's cut
# resistance is put back first. The kit's extraction rules are nominal only,
# so a corner scales their capacitance by the spread of the kit's min and
# max rule sets, as sign-off does: max RC at slow, min RC at fast.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 typ 1.00 fast 0.88}

proc restore_cut_resistance {} {
  set layer ""
  set cuts {}
  foreach line [split [read_text $::tech_lef] "\n"] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && ![dict exists $cuts $layer] \
                && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  set reset 0
  foreach tech_layer [[ord::get_db_tech] getLayers] {
    set name [$tech_layer getName]
    if {[$tech_layer getType] eq "CUT" && [dict exists $cuts $name]} {
      $tech_layer setResistance [dict get $cuts $name]
      incr reset
    }
  }
  if {$reset == 0} {
    fail "no cut resistance found in $::tech_lef"
  }
  puts "cut resistance from the technology LEF: $cuts"
}

# Parasitics of the routed wires. A grade that sets kit_cut_resistance takes
# them as sign-off does (the kit's cut resistance and rules, capacitance
# scaled for each corner), so that its repairs see sign-off's wires. The
# releases keep the platform's rules and via resistance.
proc extract_routed_parasitics {folder} {
  if {![info exists ::kit_cut_resistance] || !$::kit_cut_resistance} {
    extract_parasitics -for_timing -ext_model_file [required_file $::platform_dir/rcx_patterns.rules]
    return
  }
  file mkdir $folder
  restore_cut_resistance
  extract_parasitics -ext_model_file [required_file $::extraction_rules]
  write_spef $folder/nominal.spef
  foreach corner {slow fast} {
    write_corner_spef $folder/nominal.spef $corner $folder/$corner.spef
    read_spef -corner $corner $folder/$corner.spef
  }
  file delete $folder/nominal.spef
}

# Copies a nominal SPEF with its capacitance unit scaled for one corner
proc write_corner_spef {nominal corner path} {
  set scale [dict get $::corner_capacitance $corner]
  set input [open $nominal]
  set output [open $path w]
  set found 0
  while {!$found && [gets $input line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set found 1
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$found} {
    fail "$nominal has no *C_UNIT 1 PF line to scale"
  }
  puts "wrote $path with capacitance times $scale"
}

# SRAM ties
# The repairs give each constant pin of an SRAM a tie cell of its own, 512 in
# a partition. Pins of one SRAM and one tie master along its edge share a tie
# in runs of up to eight pins within 20 um, which saves about 3,000 um2. The
# repairs split shared ties again, so this runs after the last of them.
proc share_sram_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tie_masters {sg13g2_tiehi sg13g2_tielo}
  set tie_runs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] != 1 || [llength [$net getBTerms]] > 0 || ![[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
      continue
    }
    set sink [lindex $sinks 0]
    dict lappend tie_runs [list [[$inst getMaster] getName] [[$sink getInst] getName] [[$sink getBBox] yMin]] \
      [list [[$sink getBBox] xMin] $inst $sink]
  }
  set tie_span [expr {round(20.0 * $dbu)}]
  set ties_removed 0
  dict for {key members} $tie_runs {
    set run {}
    foreach member [concat [lsort -integer -index 0 $members] {{}}] {
      if {[llength $run] > 0 && ($member eq "" || [llength $run] == 8 || [lindex $member 0] - [lindex $run 0 0] > $tie_span)} {
        set keeper [lindex $run [expr {[llength $run] / 2}] 1]
        set shared [[$keeper getFirstOutput] getNet]
        foreach other $run {
          lassign $other x tie sink
          if {$tie eq $keeper} {
            continue
          }
          set old [[$tie getFirstOutput] getNet]
          $sink disconnect
          $sink connect $shared
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
          incr ties_removed
        }
        set run {}
      }
      if {$member ne ""} {
        lappend run $member
      }
    }
  }
  puts "SRAM ties: $ties_removed of [llength [concat {*}[dict values $tie_runs]]] removed"
}
