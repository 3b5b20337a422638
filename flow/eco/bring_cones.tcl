# Changed endpoints' cones from the patch into the routed release

source [file dirname [info script]]/common.tcl

set results [required_env FLOW_RESULTS]
file mkdir $results/reports
eco_load [required_env ECO_START] slow
source [required_file [required_env ECO_PATCH]]

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# release
set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus] [$inst getOrient]] "\t"]
}
write_lines $results/reports/start_cells.tsv $lines
set before [net_terms]

proc required_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

set output_nets 0
proc output_net {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [unique_net "${::eco_prefix}_output_net_$::output_nets"]
    incr ::output_nets
  }
  return [$iterm getNet]
}

proc hardened_block {inst} {
  return [expr {[info exists ::partition_master] && [[$inst getMaster] getName] eq $::partition_master}]
}

# renamed registers
# A register whose reset value changed keeps its place under the new name.
foreach pair $eco_renamed {
  lassign $pair old new
  [required_inst $old] rename $new
}

# new registers
set new_cells {}
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry name master clock_pin clock_net
  set inst [unique_inst $master $name]
  lappend new_cells $inst
  lappend new_registers [list $inst $clock_pin $clock_net]
}

# patch nets
# A leaf of a cone is a net of the database: a register's output, a port
# (behind its buffer), a macro's output, a net whose logic matches, or the
# net at an unchanged register's pin that carries the same function (behind
# hold delays).
proc leaf_net {leaf} {
  set kind [lindex $leaf 0]
  switch $kind {
    register - pin {
      lassign $leaf kind name pin
      set iterm [required_iterm [required_inst $name] $pin]
      return [list [output_net $iterm]]
    }
    port {
      set bterm [$::block findBTerm [lindex $leaf 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on port [lindex $leaf 1]"
      }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [is_buffer_master [[[lindex $loads 0] getInst] getMaster]]} {
        set buffered [[[lindex $loads 0] getInst] findITerm X]
        if {[$buffered getNet] ne "NULL"} {
          return [list [$buffered getNet]]
        }
      }
      return [list $net]
    }
    net {
      set nets {}
      foreach name [list [lindex $leaf 1] {*}[lindex $leaf 2]] {
        set net [$::block findNet $name]
        if {$net ne "NULL"} {
          lappend nets $net
        }
      }
      if {[llength $nets] == 0} {
        fail "no net [lindex $leaf 1]"
      }
      return $nets
    }
    reuse {
      set nets {}
      foreach pin [lindex $leaf 1] {
        set net [[required_iterm [required_inst [lindex $pin 0]] [lindex $pin 1]] getNet]
        while {$net ne "NULL"} {
          set driver [net_driver $net]
          if {$driver eq "" || ![hold_delay [$driver getInst]]} {
            break
          }
          set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net ne "NULL" && $net ni $nets} {
          lappend nets $net
        }
      }
      if {[llength $nets] == 0} {
        fail "no net at [lindex $leaf 1 0]"
      }
      return $nets
    }
  }
  fail "unknown leaf $leaf"
}

set patch_nets {}
set leaf_copies {}
set leaf_loads {}
set block_loads {}
set ties 0
proc join_pin {iterm name} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {[dict exists $::eco_leaves $name] && [lindex [dict get $::eco_leaves $name] 0] eq "constant"} {
    lassign [dict get $::tie_cells [lindex [dict get $::eco_leaves $name] 1]] master pin
    set tie [unique_inst $master "${::eco_prefix}_tie_$::ties"]
    set net [unique_net "${::eco_prefix}_tie_net_$::ties"]
    incr ::ties
    [$tie findITerm $pin] connect $net
    $iterm connect $net
    lappend ::new_cells $tie
    return
  }
  if {![dict exists $::patch_nets $name]} {
    if {[dict exists $::eco_leaves $name]} {
      set nets [leaf_net [dict get $::eco_leaves $name]]
      dict set ::patch_nets $name [lindex $nets 0]
      if {[llength $nets] > 1} {
        dict set ::leaf_copies $name [lmap net $nets {$net getName}]
      }
    } else {
      dict set ::patch_nets $name [unique_net $name]
    }
  }
  $iterm connect [dict get $::patch_nets $name]
  if {[dict exists $::leaf_copies $name]} {
    dict lappend ::leaf_loads $name $iterm
  }
  set leaf [expr {[dict exists $::eco_leaves $name] ? [dict get $::eco_leaves $name] : ""}]
  if {[lindex $leaf 0] eq "pin" && [hardened_block [required_inst [lindex $leaf 1]]]} {
    lappend ::block_loads $iterm
  }
}

# cone cells
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [unique_inst $master $name]
  lappend new_cells $inst
  foreach {pin net} $pins {
    join_pin [required_iterm $inst $pin] $net
  }
}

# changed endpoints
# An output port is driven through its dont_touch buffer, whose input
# takes the new cone. A hardened block's abstract states no gate area, so
# the diode that stood beside one of its inputs on the old net moves to the
# new net.
proc nearest_diode {net iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      set way [distance [list $x $y] [centre [$other getInst]]]
      if {$best eq "" || $way < [lindex $best 1]} {
        set best [list $other $way]
      }
    }
  }
  return [lindex $best 0]
}

set moved_diodes 0
foreach entry $eco_endpoints {
  lassign $entry kind name pin net
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    set driver [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? "" : [net_driver [$bterm getNet]]}]
    if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} {
      fail "port $name has no buffer to take its new cone"
    }
    join_pin [[$driver getInst] findITerm A] $net
    continue
  }
  set inst [required_inst $name]
  set iterm [required_iterm $inst $pin]
  set guard ""
  if {[hardened_block $inst] && [$iterm getNet] ne "NULL"} {
    set guard [nearest_diode [$iterm getNet] $iterm]
  }
  join_pin $iterm $net
  if {$guard ne ""} {
    $guard disconnect
    $guard connect [$iterm getNet]
    incr moved_diodes
  }
}
if {$moved_diodes > 0} {
  puts "ECO: $moved_diodes diodes moved with the hardened blocks' inputs to their new nets"
}

# gone registers
# The chain is joined around each: the scan pins that its output fed, also
# through the repeaters of a chain step, take its scan input.
proc scan_load {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {($pin eq "SCD" && [[$inst getMaster] getName] in $::scan_masters)
      || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
      || ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
    return 1
  }
  if {![repeater $inst]} {
    return 0
  }
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![scan_load $load]} {
      return 0
    }
  }
  return 1
}

foreach name $eco_gone {
  set inst [required_inst $name]
  set scan_in [[required_iterm $inst SCD] getNet]
  set output [[required_iterm $inst Q] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [scan_load $iterm]} {
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
  }
  odb::dbInst_destroy $inst
}

# dead logic
# Cells whose outputs nothing reads go, and then the cells that fed only
# them. Clock tree, macros, registers, latches, dont_touch cells (port
# buffers among them) and scan lockups stay. A diode stays while its net
# has a driver.
proc protected {inst} {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isBlock] || [$master getType] ne "CORE"
      || [string match scan_lockup_* [$inst getName]]} {
    return 1
  }
  if {![dict exists $::sequential_masters [$master getName]]} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    dict set ::sequential_masters [$master getName] [expr {$cell eq "" || [get_property $cell is_sequential]}]
  }
  if {[dict get $::sequential_masters [$master getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc read_by_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      return 1
    }
  }
  return 0
}

proc dead {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    if {[$iterm getNet] ne "NULL" && [read_by_logic [$iterm getNet]]} {
      return 0
    }
  }
  return [expr {$outputs > 0 && ![protected $inst]}]
}

set sequential_masters {}
set removed {}
set diodes 0
set queue [$block getInsts]
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    if {[dict exists $removed $inst] || ![dead $inst]} {
      continue
    }
    dict set removed $inst [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      $iterm disconnect
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          dict set removed [$load getInst] diode
          odb::dbInst_destroy [$load getInst]
          incr diodes
        }
        odb::dbNet_destroy $net
      } else {
        set driver [net_driver $net]
        if {$driver ne ""} {
          lappend next [$driver getInst]
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  set queue $next
}
puts "ECO: [expr {[dict size $removed] - $diodes}] cells without loads removed, $diodes diodes on their nets"

# nets
# Every net that is read has exactly one driver; nets left empty go.
set empty 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]
  set loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers == 0 && $loads == 0} {
    odb::dbNet_destroy $net
    incr empty
  } elseif {$drivers != 1} {
    set pins [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    fail "net [$net getName] has $drivers drivers and $loads loads after the edit: [lrange $pins 0 5]"
  }
}
puts "ECO: $empty empty nets removed"

# places of the new cells
# Each new cell goes to the mean of the pins on its nets, repeated so that
# cells joined only to new cells settle between their neighbours. Nets over
# anchor_pins, such as resets and enables, do not pull.
set new_set {}
foreach inst $new_cells {
  dict set new_set $inst 1
}
proc pin_point {object} {
  if {[$object getTypeName] eq "dbBTerm"} {
    lassign [$object getFirstPinLocation] found x y
    return [list $x $y]
  }
  set inst [$object getInst]
  if {[dict exists $::positions $inst]} {
    return [dict get $::positions $inst]
  }
  return [centre $inst]
}

set core [$block getCoreArea]
set positions {}
set neighbours {}
foreach inst $new_cells {
  set terms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set others [concat [$net getITerms] [$net getBTerms]]
    if {[llength $others] > $anchor_pins} {
      continue
    }
    foreach other $others {
      if {$other ne "" && !([$other getTypeName] eq "dbITerm" && [$other getInst] eq $inst)} {
        lappend terms $other
      }
    }
  }
  dict set neighbours $inst $terms
  dict set positions $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < $place_rounds} {incr round} {
  foreach inst $new_cells {
    set terms [dict get $neighbours $inst]
    if {[llength $terms] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach term $terms {
      lassign [pin_point $term] term_x term_y
      set x [expr {$x + $term_x}]
      set y [expr {$y + $term_y}]
    }
    dict set positions $inst [list [expr {round($x / [llength $terms])}] [expr {round($y / [llength $terms])}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $positions $inst] x y
  set box [$inst getBBox]
  set x [expr {min(max($x - [$box getDX] / 2, [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max($y - [$box getDY] / 2, [$core yMin]), [$core yMax] - [$box getDY])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# copies of leaf nets
# Where a leaf net has buffered copies in the database (a reset tree, say),
# each new load takes the nearest copy that has room under the fanout limit.
# Copies that the sweep removed are passed over.
proc net_point {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    return [list $x $y]
  }
  return [centre [$driver getInst]]
}

set spread 0
dict for {name loads} $leaf_loads {
  set copies {}
  foreach copy [dict get $leaf_copies $name] {
    set net [$block findNet $copy]
    if {$net ne "NULL" && [net_driver $net] ne ""} {
      lappend copies $net
    }
  }
  foreach iterm $loads {
    set point [centre [$iterm getInst]]
    set best ""
    foreach net $copies {
      set way [distance $point [net_point $net]]
      set room [expr {[sink_count $net] < $fanout_limit || $net eq [$iterm getNet]}]
      if {$best eq "" || ($room && ![lindex $best 2]) || ($room == [lindex $best 2] && $way < [lindex $best 1])} {
        set best [list $net $way $room]
      }
    }
    if {[lindex $best 0] ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect [lindex $best 0]
      incr spread
    }
  }
}
puts "ECO: $spread loads moved to nearer copies of their leaf nets"

# A new gate that a hardened block drives gets a diode beside it, as in
# the release's route stage.
foreach iterm $block_loads {
  set inst [unique_inst $diode "${eco_prefix}_antenna_block_[llength $new_cells]"]
  lappend new_cells $inst
  [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] connect [$iterm getNet]
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
}

# scan chains
# A new register goes into the chain just ahead of the nearest unchanged
# register of its clock, takes that register's scan enable, and so never
# ends a chain or crosses a lockup latch.
set sink_insts {}
dict for {clock_net sinks} $eco_clock_sinks {
  dict set sink_insts $clock_net [lmap sink $sinks {
    set inst [$block findInst [lindex $sink 0]]
    expr {$inst eq "NULL" ? [continue] : [list $inst [lindex $sink 1]]}
  }]
}

proc nearest {inst candidates} {
  set best ""
  set best_distance 0
  set point [centre $inst]
  foreach candidate $candidates {
    set way [distance $point [centre [lindex $candidate 0]]]
    if {$best eq "" || $way < $best_distance} {
      set best $candidate
      set best_distance $way
    }
  }
  return $best
}

foreach entry $new_registers {
  lassign $entry inst clock_pin clock_net
  set sinks [lmap sink [dict get $sink_insts $clock_net] {
    expr {[[[lindex $sink 0] getMaster] getName] in $scan_masters ? $sink : [continue]}
  }]
  set follower [lindex [nearest $inst $sinks] 0]
  if {$follower eq ""} {
    fail "no scan register shares the clock of [$inst getName]"
  }
  [required_iterm $inst SCE] connect [[required_iterm $follower SCE] getNet]
  set scan_input [required_iterm $follower SCD]
  if {[$scan_input getNet] eq "NULL"} {
    fail "[$follower getName] is on no scan chain"
  }
  [required_iterm $inst SCD] connect [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [output_net [required_iterm $inst Q]]
}

# check
# The clock pins join the tree once the registers are placed.
foreach entry $new_registers {
  lassign $entry inst clock_pin
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ne $clock_pin} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
global_connect
check_supply_pins

set touched [changed_nets $before [net_terms]]
write_lines $results/reports/cones_nets.txt $touched
puts [format "ECO: %d cells added (%d cone cells, %d registers, %d ties), %d removed, %d nets touched" \
  [llength $new_cells] [llength $eco_cells] [llength $new_registers] $ties \
  [expr {[dict size $removed] + [llength $eco_gone]}] [llength $touched]]

save_stage $results cones
