# New cells placed around the locked release, new registers on the clock
# tree, touched nets routed again

source [file dirname [info script]]/common.tcl

set results [required_env FLOW_RESULTS]
eco_load $results/cones.odb slow
set ::clock_tree_built 1
read_sdc_strict [required_env FLOW_SDC]
set_wire_values
source [required_file [required_env ECO_PATCH]]

set block [ord::get_db_block]
set release [start_cells $results/reports/start_cells.tsv]
set touched [read_lines $results/reports/cones_nets.txt]

remove_fillers

routing_layers
start_route_edit $touched
set before [net_terms]

legalize_edit $release $results/reports/route_placement.rpt

# clock tree
# A register hung on a leaf of the release lengthens that leaf's wire and
# adds to its load, and so broke the clock slew limit. So, once the new
# registers stand in their legal places, they are grouped by place and each
# group gets a leaf of its own at its centre: the cell of the leaves beside
# it, on a net with room one level up the same tree, so that it sits as
# deep as they do. A group holds at most fanout_limit registers and a load
# of leaf_load, their clock pins and leaf_wire_cap for each um of their
# span. Of the nets one level up, the one that the leaf stretches least
# takes it, by the growth of the net's span and the way to its nearest pin,
# since a longer net there slows every leaf below it.
proc stretch {net point} {
  lassign $point x y
  set box [$net getTermBBox]
  set growth [expr {max([$box xMax], $x) - min([$box xMin], $x) + max([$box yMax], $y) - min([$box yMin], $y) - [$box dx] - [$box dy]}]
  set way ""
  foreach iterm [$net getITerms] {
    set pin_way [distance $point [centre [$iterm getInst]]]
    if {$way eq "" || $pin_way < $way} {
      set way $pin_way
    }
  }
  return [expr {$growth + $way}]
}

proc box_span {box} {
  lassign $box x_low y_low x_high y_high
  return [ord::dbu_to_microns [expr {$x_high - $x_low + $y_high - $y_low}]]
}

# Groups start as one register each, {box registers load}, and the two whose
# union spans least are joined while the union fits.
proc leaf_groups {registers} {
  set groups [lmap register $registers {
    lassign $register inst pin load
    lassign [centre $inst] x y
    list [list $x $y $x $y] [list $register] $load
  }]
  while 1 {
    set best ""
    for {set first 0} {$first < [llength $groups]} {incr first} {
      lassign [lindex $groups $first] box members load
      for {set second [expr {$first + 1}]} {$second < [llength $groups]} {incr second} {
        lassign [lindex $groups $second] other other_members other_load
        set union [list [expr {min([lindex $box 0], [lindex $other 0])}] [expr {min([lindex $box 1], [lindex $other 1])}] \
          [expr {max([lindex $box 2], [lindex $other 2])}] [expr {max([lindex $box 3], [lindex $other 3])}]]
        set span [box_span $union]
        if {[llength $members] + [llength $other_members] <= $::fanout_limit
            && $load + $other_load + $span * $::leaf_wire_cap <= $::leaf_load
            && ($best eq "" || $span < [lindex $best 0])} {
          set best [list $span $first $second $union]
        }
      }
    }
    if {$best eq ""} {
      return $groups
    }
    lassign $best span first second union
    lassign [lindex $groups $first] box members load
    lassign [lindex $groups $second] other other_members other_load
    set joined [list $union [concat $members $other_members] [expr {$load + $other_load}]]
    set groups [lreplace [lreplace $groups $second $second] $first $first $joined]
  }
}

set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry name master clock_pin clock_net
  set load [get_property [lindex [get_lib_pins */$master/$clock_pin] 0] capacitance]
  dict lappend new_registers $clock_net [list [$block findInst $name] $clock_pin $load]
}

set leaf_buffers 0
set leaf_lines [list [join {leaf cell feed registers span_um load_pf} "\t"]]
dict for {clock_net registers} $new_registers {
  # nets one level up, each with a leaf buffer on it
  set feeds {}
  foreach sink [dict get $eco_clock_sinks $clock_net] {
    set inst [$block findInst [lindex $sink 0]]
    set net [expr {$inst eq "NULL" ? "NULL" : [[required_iterm $inst [lindex $sink 1]] getNet]}]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver ne "" && [is_buffer_master [[$driver getInst] getMaster]]} {
      dict set feeds [[required_iterm [$driver getInst] A] getNet] [$driver getInst]
    }
  }

  # new leaves
  foreach group [leaf_groups $registers] {
    lassign $group box members load
    set point [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    set feed ""
    dict for {net leaf} $feeds {
      if {[sink_count $net] < $fanout_limit && ($feed eq "" || [stretch $net $point] < [stretch $feed $point])} {
        set feed $net
      }
    }
    if {$feed eq ""} {
      fail "no net of the clock tree has room for a leaf near [[lindex $members 0 0] getName]"
    }
    set master [[[dict get $feeds $feed] getMaster] getName]
    set name "${eco_prefix}_clock_leaf_$leaf_buffers"
    set buffer [unique_inst $master $name]
    set net [unique_net "${eco_prefix}_clock_leaf_net_$leaf_buffers"]
    $net setSigType CLOCK
    incr leaf_buffers
    [required_iterm $buffer A] connect $feed
    [required_iterm $buffer X] connect $net
    set size [$buffer getBBox]
    $buffer setLocation [expr {[lindex $point 0] - [$size getDX] / 2}] [expr {[lindex $point 1] - [$size getDY] / 2}]
    $buffer setPlacementStatus PLACED
    foreach member $members {
      [required_iterm {*}[lrange $member 0 1]] connect $net
    }
    set span [box_span $box]
    lappend leaf_lines [join [list $name $master [$feed getName] [llength $members] [format %.1f $span] \
      [format %.4f [expr {$load + $span * $leaf_wire_cap}]]] "\t"]
  }
}
write_lines $results/reports/clock_leaves.tsv $leaf_lines
puts "ECO: [llength $eco_new_registers] new registers on $leaf_buffers new clock leaves"

# legal places for the leaf buffers
legalize_edit $release $results/reports/route_placement.rpt

# route
set nets [lsort -unique [concat $touched [changed_nets $before [net_terms]]]]
puts "ECO: [destroy_wires $nets] wires taken out of [llength $nets] nets"
global_route -end_incremental
route_edit $results/reports/route_drc.rpt
repair_edit_antennas $release $results/reports/route_drc.rpt $results/reports/route_placement.rpt

check_supply_pins
write_lines $results/reports/route_nets.txt $nets
save_stage $results route
