# eoc_partition port buffers, matrix band, global placement, buffering and
# legalization

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
load_stage $results pdn slow
read_sdc_strict [required_env FLOW_SDC]
set_wire_values
check_constraints $results/reports/place_check_setup.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# Each port that switches gets a buffer at its pin, so that the block's
# ports see one known load or driver.
set inserted [buffer_every_port $port_buffer]
puts "ports buffered by insert_buffer: $inserted"

# matrix band
# Requests and bus bits are registered at the north edge and acknowledges
# leave from registers there, so that the 0.8 ns hold and 4.2 ns setup
# budgets at the pins see only a buffer and a short wire. Each port's buffer,
# register and the gates between them (the bus bits' load enable) fill the
# rows under its double column's sixteenth of the edge, in pin order, and
# stay fixed while the placer places the rest around them.
proc is_register {inst} {
  return [expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}]
}

proc single_output_net {inst} {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  return [expr {[llength $nets] == 1 ? [lindex $nets 0] : ""}]
}

# The cells from an input port's buffer to its register, along nets with a
# single load; empty where no register is reached
proc input_path {bterm} {
  set net [$bterm getNet]
  set cells {}
  for {set depth 0} {$depth < 6} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1} {
      return {}
    }
    set inst [lindex $loads 0]
    lappend cells $inst
    if {[is_register $inst]} {
      return $cells
    }
    set net [single_output_net $inst]
    if {$net eq "" || [llength [$net getBTerms]] > 0} {
      return {}
    }
  }
  return {}
}

# The cells from an output port's register to its buffer, through buffers
proc output_path {bterm} {
  set net [$bterm getNet]
  set cells {}
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set cells [linsert $cells 0 $driver]
    if {[is_register $driver]} {
      return $cells
    }
    if {![is_buffer_master [$driver getMaster]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc width_of {cells} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  return $width
}

set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set top_rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] $row
}]]
set slot [expr {[[$block getDieArea] dx] / 16}]
set band_cells 0
set band_rows 0
for {set column 0} {$column < 16} {incr column} {
  set groups {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^mx_(req|ack|bus)\[(\d+)\]$} [$bterm getName] -> kind bit]
        || $bit / ($kind eq "bus" ? 19 : 16) != $column} {
      continue
    }
    set cells [expr {$kind eq "ack" ? [output_path $bterm] : [input_path $bterm]}]
    if {[llength $cells] == 0} {
      fail "no register behind [$bterm getName]"
    }
    lassign [$bterm getFirstPinLocation] found x y
    lappend groups [list $x $cells]
  }
  set left [expr {max([$core xMin], $column * $slot / $site_dbu * $site_dbu)}]
  set right [expr {min([$core xMax], ($column + 1) * $slot / $site_dbu * $site_dbu)}]
  set x $left
  set row_index 0
  foreach group [lsort -integer -index 0 $groups] {
    set cells [lindex $group 1]
    set width [width_of $cells]
    if {$x + $width > $right} {
      incr row_index
      set x $left
    }
    set row [lindex $top_rows $row_index 1]
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus LOCKED
      incr x [[$inst getMaster] getWidth]
      incr band_cells
    }
    # room for the logic that the placer brings next to them
    set gap [expr {int(ceil($width * (1.0 / $matrix_band_fill - 1) / $site_dbu)) * $site_dbu}]
    set x [expr {min($x + $gap, $right)}]
  }
  set band_rows [expr {max($band_rows, $row_index + 1)}]
}
puts [format "matrix band: %d cells in the top %d rows" $band_cells $band_rows]

# global placement
set options [list -density $place_density -random_seed $place_seed -routability_driven]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

# buffering and legalization
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# The band's cells may move again in the later stages' legalization.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# checks
check_placement -verbose -report_file_name $results/reports/place_placement.rpt
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/reports/place_$net.rpt
}

# timing at the slow corner
estimate_parasitics -placement
report_slack $results/reports/place_timing.rpt

save_stage $results place
