# Fill, checks, final database, DEF and netlists of the ECO, and its figures

source [file dirname [info script]]/common.tcl

set results [required_env FLOW_RESULTS]
eco_load $results/repair.odb {slow fast}
set block [ord::get_db_block]

# fill
filler_placement $fill_cells
global_connect

# checks
check_placement -verbose -report_file_name $results/reports/final_placement.rpt
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/reports/final_$net.rpt
}
drt::check_drc -output_file $results/reports/final_drc.rpt
set markers [llength [regexp -all -inline -line {^\s*violation type} [read_text $results/reports/final_drc.rpt]]]
if {[check_wiring] > 0} {
  fail "the wiring has opens or dead ends"
}
set antennas [check_antennas -report_file $results/reports/final_antenna.rpt]
if {$antennas > 0} {
  fail "antenna violations, see $results/reports/final_antenna.rpt"
}

# figures
# Against the release: cells added, removed, resized and moved (resized
# ones too), nets whose wires the stages took out, and the hold cells'
# share of the cell area.
set start [start_cells $results/reports/start_cells.tsv]
set added {}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start $name] start_master x y
  if {[$master getName] ne $start_master} {
    lappend resized $name
  }
  if {[$inst getLocation] ne [list $x $y]} {
    lappend moved $name
  }
}
set removed {}
dict for {name place} $start {
  if {![dict exists $present $name] && ![string match sg13g2_fill_* [lindex $place 0]]} {
    lappend removed $name
  }
}
set rerouted [lsort -unique [concat [read_lines $results/reports/route_nets.txt] [read_lines $results/reports/repair_nets.txt]]]

set hold_area 0.0
set cell_area 0.0
set eco_hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    if {![dict exists $start [$inst getName]]} {
      set eco_hold_area [expr {$eco_hold_area + $area}]
    }
  }
}

set lines [list \
  "cells_added\t[llength $added]" \
  "cells_removed\t[llength $removed]" \
  "cells_resized\t[llength $resized]" \
  "cells_moved\t[llength $moved]" \
  "nets_rerouted\t[llength $rerouted]" \
  [format "hold_area_um2\t%.0f" $hold_area] \
  [format "hold_area_added_um2\t%.0f" $eco_hold_area] \
  [format "hold_share_pct\t%.2f" [expr {100.0 * $hold_area / $cell_area}]] \
  "router_markers\t$markers" \
  "antenna_violations\t$antennas"]
write_lines $results/reports/eco_figures.tsv $lines
puts [join $lines "\n"]
write_lines $results/reports/eco_cells_moved.txt $moved
write_lines $results/reports/eco_cells_resized.txt $resized
if {[llength $moved] > 0} {
  fail "[llength $moved] cells of the release moved, first: [lrange $moved 0 4]"
}

# scan chains
# Each chain is walked from its input buffer through scan inputs,
# repeaters and lockup latches to its output port, and written as the
# release's stitch report is, for the scan shift simulation. A new register
# takes the clock tree of the register that follows it.
set scan_masters [dict values $scan_twins]
set trees {}
foreach line [lrange [read_lines [required_env ECO_CHAINS]] 1 end] {
  lassign [split $line "\t"] chain position name kind tree
  dict set trees $name $tree
}

proc scan_step {net bit} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && [[$inst getMaster] getName] in $::scan_masters)
          || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
          || ($pin eq "A" && [$inst getName] eq "scan_out_buffer_$bit")} {
        lappend found $inst
      } elseif {[repeater $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

set bits {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_in_buffer_(\d+)$} [$inst getName] -> bit]} {
    lappend bits $bit
  }
}
set rows [list [join {chain position instance kind tree} "\t"]]
foreach bit [lsort -integer $bits] {
  set net [[[$block findInst scan_in_buffer_$bit] findITerm X] getNet]
  set chain {}
  while 1 {
    set next [scan_step $net $bit]
    if {[llength $next] != 1} {
      fail "chain $bit branches or breaks after [llength $chain] elements, at [$net getName]: [lmap inst $next {$inst getName}]"
    }
    set inst [lindex $next 0]
    if {[$inst getName] eq "scan_out_buffer_$bit"} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
  }
  set tree ""
  set lines {}
  foreach inst [lreverse $chain] {
    set name [$inst getName]
    set kind [expr {[string match scan_lockup_* $name] ? "lockup" : "flop"}]
    if {[dict exists $trees $name]} {
      set tree [dict get $trees $name]
    }
    lappend lines [list $name $kind $tree]
  }
  set position 0
  foreach line [lreverse $lines] {
    lassign $line name kind tree
    lappend rows [join [list $bit $position $name $kind $tree] "\t"]
    incr position
  }
  puts "scan chain $bit: [llength [lsearch -all -index 1 $lines flop]] flops"
}
write_lines $results/reports/scan_chains.tsv $rows

# hand-off
save_stage $results final
write_verilog -remove_cells $fill_cells $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v

# slack of the ECO stage
# Every mode and corner on sign-off's parasitics, to set beside sign-off's
# own report of this database.
time_modes $results/parasitics 0
report_scenes $results/reports/eco_slack.tsv
foreach scene [scene_names] {
  set_scene $scene
  report_checks -path_delay min_max -group_path_count 3 -digits 3 > $results/reports/eco_$scene.rpt
}
