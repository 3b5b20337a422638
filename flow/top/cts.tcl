# eoc_top clock trees balanced with the partitions, early SRAM clocks, the
# forwarded link clock, timing repair at both corners in functional and shift
# mode

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/crossings.tcl

set results [required_env FLOW_RESULTS]
set sdc [required_env FLOW_SDC]
set partition_views [required_env FLOW_PARTITION_VIEWS]
file mkdir $results/reports

read_db [required_file $results/stitch.odb]
define_corners slow fast
foreach corner {slow fast} {
  lassign [dict get $corners $corner] cell_suffix sram_suffix
  read_liberty -corner $corner [required_file $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
  read_liberty -corner $corner [required_file $sram_dir/lib/${sram_master}_$sram_suffix.lib]
  read_liberty -corner $corner [required_file $partition_views/${partition_master}_$corner.lib]
}
read_sdc_strict $sdc
set_wire_values

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Midpoint of the early and late latency, in one scene, of a clock's rising
# edge at a pin or port; with upright, only where it arrives rising. Empty
# where it does not arrive so.
proc edge_arrival {object clock scene {upright 1}} {
  set rise_time [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $object}
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+) f (\\S+)" $line -> rise fall]} {
      foreach times [expr {$upright ? [list $rise] : [list $rise $fall]}] {
        if {[scan $times %f:%f early late] == 2} {
          return [expr {($early + $late) / 2.0 - $rise_time}]
        }
      }
    }
  }
  return ""
}

# Worst slew at a pin in one scene
proc pin_slew {pin scene} {
  with_output_to_variable text {report_slews -scene $scene $pin}
  set worst ""
  foreach value [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
    foreach slew [split $value :] {
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$worst eq ""} {
    fail "no slew at [get_full_name $pin]"
  }
  return $worst
}

proc worst_load_slew {net scene} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [pin_slew [sta::db_to_sta_pin $iterm] $scene])}]
    }
  }
  return $worst
}

# A leaf of the tree may be a small cell that reaches the new buffer in time
# but cannot drive its wire, which slows the edge at the leaf's own
# registers. Its driver is then swapped for a stronger one of the same kind
# until the slew at every load is within the tap slew.
proc strengthen_tap {net} {
  set driver [sta::sta_to_db_inst [get_cells -of_objects [net_driver $net]]]
  set master [[$driver getMaster] getName]
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind size]} {
    return
  }
  foreach stronger {2 4 8 16} {
    if {[worst_load_slew $net slow] <= $::tap_slew} {
      break
    }
    if {$stronger <= $size} {
      continue
    }
    set new [[ord::get_db] findMaster ${kind}_$stronger]
    if {$new eq "NULL"} {
      continue
    }
    $driver swapMaster $new
    estimate_parasitics -placement
    puts [format "%s: %s now %s, slew %.3f ns" [$net getName] [$driver getName] [$new getName] [worst_load_slew $net slow]]
  }
}

proc mean_arrival {pins clock scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [edge_arrival $pin $clock $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc term_location {term} {
  if {[$term getTypeName] eq "dbBTerm"} {
    lassign [$term getFirstPinLocation] found x y
    return [list $x $y]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centre {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [term_location $term] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc to_microns {location} {
  lmap value $location {ord::dbu_to_microns $value}
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [term_location $iterm]
    }
  }
  return [term_location [lindex [$net getBTerms] 0]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::db_to_sta_pin $iterm]
    }
  }
  return [get_ports [[lindex [$net getBTerms] 0] getName]]
}

# The nets of a clock tree below a net, through combinational cells with a
# single output (buffers, inverters, clock muxes). Clock gates stop the walk,
# so that no tap lies behind one.
proc tree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if {$cell eq "" || [get_property $cell is_sequential] || [get_property $cell is_macro]} {
        continue
      }
      set outputs [lmap output [[$iterm getInst] getITerms] {
        expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? [$output getNet] : [continue]}
      }]
      if {[llength $outputs] == 1 && [lindex $outputs 0] ni $nets} {
        lappend nets [lindex $outputs 0]
        lappend queue [lindex $outputs 0]
      }
    }
  }
  return $nets
}

proc insert_clock_buffer {master name loads location} {
  set buffer [insert_buffer -buffer_cell $master -load_pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}] \
    -location [to_microns $location] -buffer_name $name -net_name $name]
  set_dont_touch $buffer
  return [sta::sta_to_db_inst $buffer]
}

# A buffer made by hand for pins that are on no net yet, and its removal.
# Its net takes a name of its own: sign-off reads a net named like an
# instance as unrouted.
proc new_clock_buffer {master name loads} {
  set block [ord::get_db_block]
  lassign [centre $loads] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

proc drop_clock_buffer {buffer} {
  $buffer setDoNotTouch 0
  set net [[$buffer findITerm X] getNet]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $buffer
}

# Hang clock pins on a buffer of their own, fed from the tree net of a clock
# at which the probe (a pin behind that buffer) sees the latency nearest the
# target at the slow corner. Nets at the fanout limit or of the wrong
# polarity are passed over. The candidates are ranked by their own latency,
# a buffer's delay and a price on the way to the pins, and the best are then
# each timed with the buffer at the pins and at the tap. A tap whose other
# loads the new wire delays by the given shift or more is refused, as that
# would move registers too, and so is one that brings the probe later than
# the limit at the fast corner: wire delay hardly shrinks there, while the
# tree's cells take half the time. A buffer far from its pins is refused
# where its wire slows their edge beyond the tap slew at the slow corner.
# Returns the latency reached at the slow corner; the probe's edge may be
# inverted.
proc hang_on_tap {name loads clock tree probe target fast_limit} {
  set buffer [new_clock_buffer $::tap_buffer $name $loads]
  set input [$buffer findITerm A]
  lassign [centre $loads] x y
  set trials {}
  foreach net $tree {
    if {[llength [$net getITerms]] > $::fanout_limit} {
      continue
    }
    set driver [net_driver $net]
    set arrival [edge_arrival $driver $clock slow]
    if {$arrival eq "" || $arrival >= $target} {
      continue
    }
    lassign [driver_location $net] driver_x driver_y
    set way [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    lappend trials [list [expr {abs($arrival + $::tap_delay + $::tap_price * $way - $target)}] $net]
  }
  if {[llength $trials] == 0} {
    fail "no tap for $name"
  }

  set best ""
  foreach trial [lrange [lsort -real -index 0 $trials] 0 19] {
    set net [lindex $trial 1]
    set neighbour ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set neighbour [sta::db_to_sta_pin $iterm]
        break
      }
    }
    # A net whose only load was one of the pins being hung has no neighbour.
    set neighbour_before [expr {$neighbour eq "" ? 0.0 : [edge_arrival $neighbour $clock slow 0]}]
    $input connect $net
    foreach place [list [list $x $y] [driver_location $net]] {
      $buffer setLocation {*}$place
      estimate_parasitics -placement
      set arrival [edge_arrival $probe $clock slow 0]
      set shift [expr {$neighbour eq "" ? 0.0 : [edge_arrival $neighbour $clock slow 0] - $neighbour_before}]
      set fast [edge_arrival $probe $clock fast 0]
      set slew [worst_load_slew [[$buffer findITerm X] getNet] slow]
      if {$shift < $::tap_shift && $fast <= $fast_limit && $slew <= $::tap_slew
          && ($best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target))} {
        set best [list $net $arrival $place]
      }
    }
    $input disconnect
  }

  # Where no tap gives a lead at both corners, the pins hang on the nearest
  # net of the tree with room, like registers, and hold repair pads their
  # inputs.
  if {$best eq ""} {
    set nearest ""
    foreach net $tree {
      if {[llength [$net getITerms]] > $::fanout_limit || [edge_arrival [net_driver $net] $clock slow] eq ""} {
        continue
      }
      lassign [driver_location $net] driver_x driver_y
      set way [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$nearest eq "" || $way < [lindex $nearest 1]} {
        set nearest [list $net $way]
      }
    }
    if {$nearest eq ""} {
      fail "no net of the tree has room for $name"
    }
    set net [lindex $nearest 0]
    $buffer setLocation $x $y
    $input connect $net
    estimate_parasitics -placement
    set best [list $net [edge_arrival $probe $clock slow 0] [list $x $y]]
    $input disconnect
    puts "$name: no tap leads at both corners, so it hangs on the nearest net"
  }
  lassign $best net arrival place
  $buffer setLocation {*}$place
  $input connect $net
  set_dont_touch [get_cells $name]
  estimate_parasitics -placement
  strengthen_tap $net
  puts [format "%s: tap %s, arrival %.3f ns for a target of %.3f ns" $name [$net getName] $arrival $target]
  return $arrival
}

# The output net of the clock mux that a clock port feeds, found through the
# buffers that the tree builder may have put ahead of the mux. A tap ahead of
# the mux would carry no scan clock, so every tap is taken behind it.
proc clock_source_net {port} {
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set outputs [lmap output [$inst getITerms] {
        expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? [$output getNet] : [continue]}
      }]
      if {[string match sg13g2_mux2_* $master]} {
        return [lindex $outputs 0]
      }
      if {[regexp {^sg13g2_(buf|inv)_} $master] && [llength $outputs] == 1 && [lindex $outputs 0] ni $seen} {
        lappend queue [lindex $outputs 0]
      }
    }
  }
  fail "no clock mux behind port $port"
}

set fanout_limit 8
set tap_buffer sg13g2_buf_8
set leaf_buffer sg13g2_buf_4
set tap_delay 0.15
set tap_price 0.002
set tap_shift 0.05
set tap_slew 0.25
set sram_lead 0.8
set sram_lead_tolerance 0.2
set hold_margin 0.1
set functional_clocks {clk_bx clk_ro clk_link}

# Nets from a partition's pin straight to a port run through the partition's
# own area alone, so no repair may put a cell on them. Their timing is the
# partition's to close, against its own budgets.
set through_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
    $net setDoNotTouch 1
    incr through_nets
  }
}
puts "nets from partition pins straight to ports: $through_nets"

# SRAM clock pins
# The derandomizer writes on clk_ro and reads on clk_link. Both clock pins
# stay out of the trees and are hung on earlier taps once these stand.
set sram_clock_pins {}
foreach inst [get_cells -filter "ref_name == $sram_master" *] {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_register_clock] || ![sta::is_clock $pin]} {
      continue
    }
    set clock ""
    foreach candidate $functional_clocks {
      if {[edge_arrival $pin $candidate slow] ne ""} {
        set clock $candidate
      }
    }
    if {$clock eq ""} {
      fail "[get_full_name $pin] is on none of $functional_clocks"
    }
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    lappend sram_clock_pins [list $iterm $clock]
  }
}
if {[llength $sram_clock_pins] != 4} {
  fail "expected 4 SRAM clock pins on the trees, found [llength $sram_clock_pins]"
}

# Link clock inverter
# link_clk is clk_link inverted at a leaf, so that its rising edge lies in
# the middle of the lanes' eye. The inverter and the port buffer after it
# stand next to the link_clk pin.
set forward_driver [lindex [get_pins -of_objects [get_nets -of_objects [get_ports link_clk]] -filter "direction == output"] 0]
set forward_cell [sta::sta_to_db_inst [get_cells -of_objects $forward_driver]]
set forward_buffers {}
while {[is_buffer_master [$forward_cell getMaster]]} {
  lappend forward_buffers $forward_cell
  set forward_cell [[sta::sta_to_db_pin [net_driver [[$forward_cell findITerm A] getNet]]] getInst]
}
set forward_input {}
foreach iterm [$forward_cell getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lappend forward_input $iterm
  }
}
if {[llength $forward_input] != 1} {
  fail "[$forward_cell getName] drives link_clk with [llength $forward_input] inputs"
}
lassign [term_location [$block findBTerm link_clk]] x y
set rows 2
foreach cell [list {*}$forward_buffers $forward_cell] {
  set box [$cell getBBox]
  $cell setLocation [expr {$x - [$box getDX] / 2}] [expr {$y + $rows * round($row_height * $microns)}]
  incr rows
}
detailed_placement

# trees
# The partitions are sinks with the clock latency of their timing views, so
# the tree balances the top's own registers with the partitions' registers.
# Liberty's fanout limit of 8 holds on the leaves too.
clock_tree_synthesis -sink_clustering_size $fanout_limit -max_slew 0.2 -max_skew 0.15

# A clock with few registers can be left without a tree, its registers on
# the port. They are split by place into groups within the fanout limit,
# each behind a buffer of its own.
foreach clock $functional_clocks {
  set net [clock_source_net $clock]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
      lappend sinks [list {*}[term_location $iterm] $iterm]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {([llength $sinks] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set loads [lmap sink [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $sink 2}]
    insert_clock_buffer $leaf_buffer ${clock}_leaf $loads [centre $loads]
  }
  puts "$clock: [llength $sinks] registers on the root, now behind $groups buffers"
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict $sdc
estimate_parasitics -placement

# early SRAM clocks
# Each clock pin hangs on a buffer of its own, fed from the tap that puts it
# nearest the lead ahead of the mean of its clock's registers. The trunks of
# the top are long, so the lead reached can fall short; it is reported, and
# hold repair covers the rest. Taps are taken only behind the clock muxes:
# a net ahead of one carries no scan clock.
set trees {}
foreach clock $functional_clocks {
  dict set trees $clock [tree_nets [clock_source_net $clock]]
}
foreach entry $sram_clock_pins {
  lassign $entry iterm clock
  set target [expr {[mean_clock_arrival $clock slow] - $sram_lead}]
  # The database keeps the escapes of the instance's name, which a SPEF name can't hold.
  set name [string map {\\ {} / _ . _ [ _ ] _} [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
  set arrival [hang_on_tap $name [list $iterm] $clock [dict get $trees $clock] [sta::db_to_sta_pin $iterm] $target \
    [mean_clock_arrival $clock fast]]
  if {$arrival - $target > $sram_lead_tolerance} {
    puts [format "%s leads the %s registers by %.3f ns only" [$iterm getName] $clock [expr {$target + $sram_lead - $arrival}]]
  }
}

# forwarded link clock
# Its falling clk_link edge at the pin must match the lane registers' rising
# one, so the inverter moves up the tree by its own delay. It is timed at the
# inverter's output on clk_link: the generated clock at the port would mix
# the corners of this session.
set lane_registers {}
foreach pin [get_fanin -to [get_ports {link_data[*] link_check[*] link_frame}] -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    lappend lane_registers $pin
  }
}
set lane_registers [lsort -unique $lane_registers]
set lane_mean [mean_arrival $lane_registers clk_link slow]
set forward_arrival [edge_arrival $forward_driver clk_link slow 0]
puts [format "link_clk at %.3f ns, lane registers at %.3f ns" $forward_arrival $lane_mean]
if {abs($forward_arrival - $lane_mean) > 0.05} {
  hang_on_tap link_clk_tap $forward_input clk_link [dict get $trees clk_link] $forward_driver $lane_mean \
    [expr {[mean_arrival $lane_registers clk_link fast] + 0.05}]
}
set_dont_touch [get_cells [$forward_cell getName]]

# legal places for the new buffers
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree
# The SDC is read again so that port delays count from the registers' mean
# arrival at each corner.
read_sdc_strict $sdc
estimate_parasitics -placement

# setup repair
repair_timing -setup -skip_last_gasp

# Repair can string long rows of buffers on a side path and then fail on it.
# Rows longer than four are taken out and setup is repaired once more.
proc buffer_chains {longest} {
  set chained {}
  foreach inst [get_cells -quiet rebuffer*] {
    set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
    if {$driver ne "" && [string match rebuffer* [get_full_name [get_cells -of_objects $driver]]]} {
      continue
    }
    set chain [list [get_full_name $inst]]
    set current $inst
    while 1 {
      set output [get_pins -of_objects $current -filter "direction == output"]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      if {[llength $loads] != 1 || ![string match rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
        break
      }
      set current [get_cells -of_objects $loads]
      lappend chain [get_full_name $current]
    }
    if {[llength $chain] > $longest} {
      lappend chained {*}$chain
    }
  }
  return $chained
}

set chained [buffer_chains 4]
if {[llength $chained] > 0} {
  puts "removing [llength $chained] buffers in chains"
  remove_buffers {*}[get_cells $chained]
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp
}

# hold repair at both corners
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set functional_hold_cells [expr {[llength [$block getInsts]] - [dict size $before]}]

detailed_placement
estimate_parasitics -placement

# functional reports
proc area {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set total [expr {$total + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$total / 1e6}]
}

# Insertion from the top's clock ports: the top's own registers, and each
# partition's registers as its pin's arrival plus the latency that the
# partition's views give.
set channel [open $results/reports/cts_clocks.rpt w]
foreach scene {slow fast} {
  set inside {}
  foreach line [split [read_text [required_file $partition_views/${partition_master}_${scene}_latency.txt]] "\n"] {
    if {[llength $line] == 4} {
      dict set inside [lindex $line 0] [lrange $line 1 end]
    }
  }
  foreach clock $functional_clocks {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![[$cell getMaster] isBlock]} {
        lappend times [edge_arrival $pin $clock $scene]
      }
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts $channel [format "%s: %s top registers %.3f to %.3f ns, mean %.3f ns" $scene $clock \
      $earliest $latest [mean_clock_arrival $clock $scene]]
    if {[dict exists $inside $clock]} {
      lassign [dict get $inside $clock] first mean last
      foreach cell [get_cells -filter "ref_name == $partition_master" *] {
        set pin [get_pins [get_full_name $cell]/$clock]
        set arrival [edge_arrival $pin $clock $scene]
        puts $channel [format "%s: %s %s pin %.3f ns, registers %.3f to %.3f ns, mean %.3f ns" $scene $clock \
          [get_full_name $pin] $arrival [expr {$arrival + $first}] [expr {$arrival + $last}] [expr {$arrival + $mean}]]
        set earliest [expr {min($earliest, $arrival + $first)}]
        set latest [expr {max($latest, $arrival + $last)}]
      }
    }
    puts $channel [format "%s: %s insertion up to %.3f ns, skew %.3f ns over both levels" $scene $clock \
      $latest [expr {$latest - $earliest}]]
  }
  foreach entry $sram_clock_pins {
    lassign $entry iterm clock
    set pin [sta::db_to_sta_pin $iterm]
    puts $channel [format "%s: %s %.3f ns, %s registers %.3f ns" $scene [get_full_name $pin] \
      [edge_arrival $pin $clock $scene] $clock [mean_clock_arrival $clock $scene]]
  }
  puts $channel [format "%s: link_clk %.3f ns, lane registers %.3f ns" $scene \
    [edge_arrival $forward_driver clk_link $scene 0] [mean_arrival $lane_registers clk_link $scene]]
}
close $channel
puts [read_text $results/reports/cts_clocks.rpt]
report_slack $results/reports/cts_timing.rpt

# shift hold repair at both corners
set bounds [crossing_bounds $sdc]
read_shift_constraints $shift_hold_skip_ports
set_crossing_bounds $bounds
estimate_parasitics -placement
report_slack $results/reports/cts_shift_before_timing.rpt
set shift_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set shift_hold_cells [expr {[llength [$block getInsts]] - $shift_before}]

detailed_placement
global_connect

# checks
check_placement -verbose -report_file_name $results/reports/cts_placement.rpt
check_supply_pins
estimate_parasitics -placement
report_slack $results/reports/cts_shift_timing.rpt

set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend hold_cells $inst
  }
}
set channel [open $results/reports/cts_hold_cells.txt w]
puts $channel [join [lmap inst $hold_cells {$inst getName}] "\n"]
close $channel
puts [format "hold cells: %d (%d functional, %d shift), %.0f um2, %.2f%% of cell area" \
  [llength $hold_cells] $functional_hold_cells $shift_hold_cells [area $hold_cells] \
  [expr {100.0 * [area $hold_cells] / [area [$block getInsts]]}]]

save_stage $results cts
