# eoc_partition clock trees, early SRAM clocks, timing repair at both corners
# in functional and shift mode

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set results [required_env FLOW_RESULTS]
set sdc [required_env FLOW_SDC]
file mkdir $results/reports

read_db [required_file $results/stitch.odb]
define_corners slow fast
foreach corner {slow fast} {
  lassign [dict get $corners $corner] cell_suffix sram_suffix
  read_liberty -corner $corner [required_file $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
  read_liberty -corner $corner [required_file $sram_dir/lib/${sram_master}_$sram_suffix.lib]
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
# tree's cells take half the time. Returns the latency reached at the slow
# corner; the probe's edge may be inverted.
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
      if {$shift < $::tap_shift && $fast <= $fast_limit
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
  puts [format "%s: tap %s, arrival %.3f ns for a target of %.3f ns" $name [$net getName] $arrival $target]
  return $arrival
}

set fanout_limit 8
set tap_buffer sg13g2_buf_8
set leaf_buffer sg13g2_buf_4
set tap_delay 0.15
set tap_price 0.002
set tap_shift 0.05
set root_buffer sg13g2_buf_8
set sram_lead 0.8
# A tap up to 0.3 ns late is taken. Where the best taps lie below the
# register root, delaying the root moves them with it and gains nothing.
set sram_lead_tolerance 0.3
set hold_margin 0.1

# SRAM clock pins
# They stay out of the tree and are hung on an earlier tap once it stands,
# so that the read path and the macro's input hold both gain.
set sram_clock_pins {}
foreach inst [get_cells -filter "ref_name == $sram_master" *] {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock] && [sta::is_clock $pin]} {
      lappend pins [sta::sta_to_db_pin $pin]
    }
  }
  if {[llength $pins] != 2} {
    fail "[get_full_name $inst] has [llength $pins] clock pins on the tree"
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  dict set sram_clock_pins [get_full_name $inst] $pins
}

# Matrix clock gate
# mx_clk leaves through the always-enabled gate u_mx_clk_gate and the port
# buffer. Both are moved next to the mx_clk pin on the north edge, so that
# the forwarded clock has no long wire of its own after the gate.
set forward_driver [lindex [get_pins -of_objects [get_nets -of_objects [get_ports mx_clk]] -filter "direction == output"] 0]
set forward_gate [sta::sta_to_db_inst [get_cells -of_objects $forward_driver]]
set forward_buffers {}
while {[is_buffer_master [$forward_gate getMaster]]} {
  lappend forward_buffers $forward_gate
  set forward_gate [[sta::sta_to_db_pin [net_driver [[$forward_gate findITerm A] getNet]]] getInst]
}
set forward_clock_pins {}
foreach iterm [$forward_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
    lappend forward_clock_pins $iterm
  }
}
if {[llength $forward_clock_pins] != 1} {
  fail "[$forward_gate getName] drives mx_clk with [llength $forward_clock_pins] clock inputs"
}
lassign [term_location [$block findBTerm mx_clk]] x y
set rows 2
foreach cell [list {*}$forward_buffers $forward_gate] {
  set box [$cell getBBox]
  $cell setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] - $rows * round($row_height * $microns)}]
  incr rows
}
detailed_placement

# trees
# Liberty's fanout limit of 8 holds on the leaves too. The slew aim keeps
# clusters at that size; a tighter one made a tree three times as large.
clock_tree_synthesis -sink_clustering_size $fanout_limit -max_slew 0.2 -max_skew 0.15

# A clock with few registers can be left without a tree, its registers on
# the port. They are split by place into groups within the fanout limit,
# each behind a buffer of its own.
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {[get_ports -quiet [get_full_name $source]] eq ""} {
      continue
    }
    set net [[$block findBTerm [get_full_name $source]] getNet]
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
      insert_clock_buffer $leaf_buffer [$net getName]_leaf $loads [centre $loads]
    }
    puts "[$net getName]: [llength $sinks] registers on the port, now behind $groups buffers"
  }
}

# clk_ro root
# A strong buffer at the clk_ro pin drives the register tree and the SRAM
# taps, so that no long wire hangs on the port itself.
set port_net [[$block findBTerm clk_ro] getNet]
set tree_root [lindex [$port_net getITerms] 0]
insert_clock_buffer $root_buffer clk_ro_root [$port_net getITerms] [term_location [lindex [$port_net getBTerms] 0]]
set tree [tree_nets $port_net]
lassign [term_location $tree_root] tree_x tree_y

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict $sdc
estimate_parasitics -placement

# early SRAM clocks
# Each SRAM's two clock pins hang on a buffer of their own, fed from the tap
# that puts them the lead ahead of the registers' mean. Where no tap is early
# enough (a short tree), the register tree is delayed at its root by one
# more buffer and the taps are chosen again.
set root_delays 0
while 1 {
  set register_mean [mean_clock_arrival clk_ro slow]
  set target [expr {$register_mean - $sram_lead}]
  set worst 0.0
  set sram_buffers {}
  dict for {sram pins} $sram_clock_pins {
    set name [string map {/ _ . _ [ _ ] _} $sram]_tap
    set arrival [hang_on_tap $name $pins clk_ro $tree [sta::db_to_sta_pin [lindex $pins 0]] $target \
      [mean_clock_arrival clk_ro fast]]
    set worst [expr {max($worst, $arrival - $target)}]
    lappend sram_buffers [$block findInst $name]
  }
  puts [format "registers at %.3f ns, SRAMs up to %.3f ns later than the lead asks" $register_mean $worst]
  if {$worst < $sram_lead_tolerance} {
    break
  }
  if {[incr root_delays] > 8} {
    fail "the register tree stays under $sram_lead ns behind the SRAMs"
  }
  foreach buffer $sram_buffers {
    drop_clock_buffer $buffer
  }
  # A second delay goes in front of the first, which is dont_touch.
  set root_inst [$tree_root getInst]
  set root_held [$root_inst isDoNotTouch]
  $root_inst setDoNotTouch 0
  set delay [insert_clock_buffer $leaf_buffer clk_ro_root_delay [list $tree_root] [list $tree_x $tree_y]]
  $root_inst setDoNotTouch $root_held
  set tree_root [$delay findITerm A]
  set tree [tree_nets $port_net]
  estimate_parasitics -placement
}

# clk_bx root
# In the test modes clk_scan reaches both clock pins, and the few clk_bx
# registers then clock far ahead of the clk_ro registers' mean, against a
# 1.5 ns limit on port skew. The clk_bx registers are delayed at their root,
# one buffer at a time, until they lie within bx_lag of that mean.
set bx_delays 0
while {[mean_clock_arrival clk_ro slow] - [mean_clock_arrival clk_bx slow] > $bx_lag} {
  if {[incr bx_delays] > 12} {
    fail "the clk_bx registers stay over $bx_lag ns ahead of the clk_ro registers"
  }
  set bx_net [[$block findBTerm clk_bx] getNet]
  set bx_loads [lmap iterm [$bx_net getITerms] {get_cells [[$iterm getInst] getName]}]
  unset_dont_touch $bx_loads
  insert_clock_buffer $leaf_buffer clk_bx_root_delay_$bx_delays [$bx_net getITerms] \
    [term_location [lindex [$bx_net getBTerms] 0]]
  set_dont_touch $bx_loads
  estimate_parasitics -placement
}
puts [format "clk_bx registers at %.3f ns behind %d buffers, clk_ro registers at %.3f ns" \
  [mean_clock_arrival clk_bx slow] $bx_delays [mean_clock_arrival clk_ro slow]]

# forwarded clock
# The gate's edge, next to the mx_clk pin, must match the matrix port
# registers, so its clock pin moves up the tree by the gate's own delay. It
# is timed at the gate's output on clk_ro: the generated clock at the port
# would mix the corners of this session.
set matrix_registers {}
foreach pin [get_fanout -from [get_ports {mx_req[*] mx_bus[*]}] -endpoints_only] {
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $clock_pin is_register_clock]} {
      lappend matrix_registers $clock_pin
    }
  }
}
foreach pin [get_fanin -to [get_ports {mx_ack[*]}] -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    lappend matrix_registers $pin
  }
}
set matrix_registers [lsort -unique $matrix_registers]
set matrix_mean [mean_arrival $matrix_registers clk_ro slow]
set forward_arrival [edge_arrival $forward_driver clk_ro slow 0]
puts [format "mx_clk at %.3f ns, matrix registers at %.3f ns" $forward_arrival $matrix_mean]
if {abs($forward_arrival - $matrix_mean) > 0.05} {
  hang_on_tap mx_clk_tap $forward_clock_pins clk_ro $tree $forward_driver $matrix_mean \
    [expr {[mean_arrival $matrix_registers clk_ro fast] + 0.05}]
}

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

set channel [open $results/reports/cts_clocks.rpt w]
foreach scene {slow fast} {
  set registers [lmap pin [all_registers -rise_clock clk_ro -edge_triggered -clock_pins] {
    expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? [continue] : [edge_arrival $pin clk_ro $scene]}
  }]
  puts $channel [format "%s: clk_ro registers %.3f to %.3f ns, mean %.3f ns" $scene \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [mean_clock_arrival clk_ro $scene]]
  puts $channel [format "%s: mx_clk %.3f ns, matrix registers %.3f ns" $scene \
    [edge_arrival $forward_driver clk_ro $scene 0] [mean_arrival $matrix_registers clk_ro $scene]]
  dict for {sram pins} $sram_clock_pins {
    set pin [sta::db_to_sta_pin [lindex $pins 0]]
    puts $channel [format "%s: %s %.3f ns" $scene $sram [edge_arrival $pin clk_ro $scene]]
  }
  puts $channel [format "%s: clk_bx registers, mean %.3f ns" $scene [mean_clock_arrival clk_bx $scene]]
}
close $channel
puts [read_text $results/reports/cts_clocks.rpt]
report_slack $results/reports/cts_timing.rpt

# shift hold repair at both corners
read_shift_constraints $shift_hold_skip_ports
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
