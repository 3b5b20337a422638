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

# The matrix ports lie under the top's own pins, so their wires outside are
# a few microns long and a smaller buffer serves the requests and buses. The
# acknowledges leave through a delay cell: in the test modes the top times
# them against its own registers' mean clock, which comes up to 0.7 ns after
# the partition's at the slow corner, and the top has no cell of its own on
# these wires to pad.
foreach bterm [$block getBTerms] {
  if {[regexp {^mx_(req|ack|bus)\[} [$bterm getName] -> kind]} {
    set cell [expr {$kind eq "ack" ? $matrix_ack_buffer : $matrix_port_buffer}]
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    $buffer setDoNotTouch 1
  }
}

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

# wide nets
# The reset and the scan enable reach every register. Timing-driven
# placement buffers such nets as chains up to 70 cells deep, so they are
# kept out of its repair and get trees by place after it.
set fanout_limit 8
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [tied_net $net]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > $fanout_limit * $fanout_limit
      && ![sta::is_clock [sta::db_to_sta_pin [lindex $loads 0]]]} {
    lappend wide_nets $net
    $net setDoNotTouch 1
  }
}

# global placement
set options [list -density $place_density -random_seed $place_seed -routability_driven]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

# trees of the wide nets
proc load_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Loads ({x y iterm}) split by place into groups of the given size, all full
# but the last
proc split_loads {loads size} {
  set count [expr {([llength $loads] + $size - 1) / $size}]
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$across ? 0 : 1}] $loads]
  set cut [expr {$count / 2 * $size}]
  return [concat [split_loads [lrange $loads 0 [expr {$cut - 1}]] $size] \
    [split_loads [lrange $loads $cut end] $size]]
}

# Each group of loads gets a buffer at its centre, level by level, until the
# net's own driver has no more than the fanout limit. The buffers and their
# nets are dont_touch, so that the repairs do not chain them again.
proc build_tree {net cells} {
  set block [ord::get_db_block]
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [list {*}[load_location $iterm] $iterm] : [continue]}
  }]
  set buffers {}
  for {set level 0} {[llength $loads] > $::fanout_limit} {incr level} {
    set next {}
    set index 0
    foreach group [split_loads $loads $::fanout_limit] {
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      foreach {cell reach} $cells {
        if {$reach eq "inf" || $span <= $reach} {
          break
        }
      }
      set master [[ord::get_db] findMaster $cell]
      set name [string map {[ _ ] _ / _} [$net getName]]_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $output
      foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $output
      }
      lappend buffers $buffer
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    set loads $next
  }
  foreach load $loads {
    [lindex $load 2] connect $net
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
  puts "[$net getName]: tree of [llength $buffers] buffers in $level levels"
}

foreach net $wide_nets {
  $net setDoNotTouch 0
  build_tree $net $wide_net_cells
}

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
