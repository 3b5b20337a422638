# Scan chains stitched by location, between global placement and the clock tree

source [file dirname [info script]]/common.tcl

set results [required_env FLOW_RESULTS]
file mkdir $results/reports
load_stage $results place slow

set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Clock trees in the order in which their registers may follow each other on
# a chain. clk_ro comes last because its tree is the latest in shift.
set domain_order {clk_bx clk_link clk_ro}
set chain_count 4
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set port_buffer_master [$db findMaster sg13g2_buf_2]
set band_height [expr {4 * $row_height}]

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# The clock port behind a clock pin: back through buffers, clock gates and
# the functional input of a clock mux. Results are kept per net.
proc clock_root {net} {
  if {[dict exists $::clock_roots $net]} {
    return [dict get $::clock_roots $net]
  }
  set root ""
  set port [input_port $net]
  set driver [net_driver $net]
  if {$port ne ""} {
    set root $port
  } elseif {$driver ne ""} {
    set inst [$driver getInst]
    switch -glob [master_name $inst] {
      sg13g2_buf_* - sg13g2_dlygate* {set through A}
      sg13g2_slgcp_* - sg13g2_lgcp_* {set through CLK}
      sg13g2_mux2_* {set through A0}
      default {set through ""}
    }
    if {$through ne "" && [[$inst findITerm $through] getNet] ne "NULL"} {
      set root [clock_root [[$inst findITerm $through] getNet]]
    }
  }
  dict set ::clock_roots $net $root
  return $root
}

# The register behind a data pin, through buffers only
proc source_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::scan_twins [master_name $inst]] || [master_name $inst] in $::scan_masters} {
      return $inst
    }
    if {![string match sg13g2_buf_* [master_name $inst]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc unique_inst {master name} {
  if {[$::block findInst $name] ne "NULL"} {
    fail "instance $name exists already"
  }
  return [odb::dbInst_create $::block $master $name]
}

proc unique_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc place_beside {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# A chain's port buffer stands at its pin. Timing repair removes buffers
# that it did not place itself, so these are dont_touch.
proc place_port_buffer {inst bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

# A register's Q net, made where only Q_N is used
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [unique_net "[$inst getName]_scan_q"]
  }
  return [$iterm getNet]
}

# registers and their clock trees
set scan_masters [dict values $scan_twins]
set clock_roots {}
set flops {}
set unknown {}
foreach inst [$block getInsts] {
  set master [master_name $inst]
  if {[dict exists $scan_twins $master]} {
    fail "[$inst getName] is still a plain flop ($master)"
  }
  if {$master ni $scan_masters} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    fail "[$inst getName] has its SCD connected already"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  if {$domain ni $domain_order} {
    lappend unknown "[$inst getName] ($domain)"
    continue
  }
  set box [$inst getBBox]
  lappend flops [dict create inst $inst domain $domain clock $clock_net \
    x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
    y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] registers on no known clock tree, first: [lrange $unknown 0 4]"
}
if {[llength $flops] < $chain_count} {
  fail "[llength $flops] scan flops for $chain_count chains"
}

# Synchronizer first stages, by name or by a D pin that a register of
# another tree drives, go to the front of their segment so that no chain
# ends on one.
set early 0
set register_domains {}
foreach flop $flops {
  dict set register_domains [[dict get $flop inst] getName] [dict get $flop domain]
}
set marked {}
foreach flop $flops {
  set inst [dict get $flop inst]
  set first_stage [regexp {(^|[./])stage_1($|[^0-9])} [$inst getName]]
  set data_net [[$inst findITerm D] getNet]
  if {!$first_stage && $data_net ne "NULL"} {
    set source [source_register $data_net]
    if {$source ne "" && [dict exists $register_domains [$source getName]] \
          && [dict get $register_domains [$source getName]] ne [dict get $flop domain]} {
      set first_stage 1
    }
  }
  dict set flop early $first_stage
  incr early $first_stage
  lappend marked $flop
}
set flops $marked

# A scan output that the RTL ties low: a tie cell, or buffers and inverter
# pairs from one, as fanout repair leaves them (18 deep has been seen)
proc tied_low {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [expr {[input_port $net] eq ""}]
    }
    switch -glob [master_name [$driver getInst]] {
      sg13g2_tielo {return [expr {!$inverted}]}
      sg13g2_tiehi {return $inverted}
      sg13g2_buf_* {}
      sg13g2_inv_* {set inverted [expr {!$inverted}]}
      default {return 0}
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# The tie, buffers and inverters behind a scan output, once nothing else reads them
proc remove_unread {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [net_driver $net]
    set upstream NULL
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [master_name $inst]]} {
        set upstream [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    if {$upstream eq "NULL"} {
      return
    }
    set net $upstream
  }
}

# scan ports
# A chain's ports are a scan input that nothing reads and a scan output
# tied low. The partitions' chains at the top use neither kind.
set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$direction eq "in"} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chain_inputs $bit
    }
  } else {
    if {$net eq "NULL" || [tied_low $net]} {
      lappend chain_outputs $bit
    }
  }
}
set chain_inputs [lsort -integer $chain_inputs]
set chain_outputs [lsort -integer $chain_outputs]
if {$chain_inputs ne $chain_outputs || [llength $chain_inputs] != $chain_count} {
  fail "free scan inputs {$chain_inputs} and tied scan outputs {$chain_outputs}, expected $chain_count pairs"
}

# order
# Each chain takes an equal share of the registers by x, west to east. In
# its strip it runs north through the west half and back south through the
# east half, in bands of four rows walked in alternate directions.
proc by_x {flops} {
  set keyed [lmap flop $flops {list [dict get $flop x] $flop}]
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

proc serpentine {flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  set sorted [by_x $flops]
  set half [expr {([llength $sorted] + 1) / 2}]
  set bottom [tcl::mathfunc::min {*}[lmap flop $flops {dict get $flop y}]]
  set order {}
  foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      set band [expr {int(([dict get $flop y] - $bottom) / $::band_height)}]
      set x [dict get $flop x]
      lappend keyed [list [expr {$direction * $band}] [expr {$band % 2 == 0 ? $x : -$x}] $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

set sorted [by_x $flops]
set total [llength $sorted]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set strip [lrange $sorted $start [expr {$start + $length - 1}]]
  incr start $length
  set order {}
  foreach domain $domain_order {
    set segment [serpentine [lmap flop $strip {expr {[dict get $flop domain] eq $domain ? $flop : [continue]}}]]
    set first_stages [lmap flop $segment {expr {[dict get $flop early] ? $flop : [continue]}}]
    set others [lmap flop $segment {expr {[dict get $flop early] ? [continue] : $flop}}]
    lappend order {*}$first_stages {*}$others
  }
  if {[dict get [lindex $order end] early]} {
    fail "chain $chain would end on the synchronizer stage [[dict get [lindex $order end] inst] getName]"
  }
  lappend chains $order
}

# stitch
# A step from one clock tree to the next goes through a latch that is open
# while the earlier clock is low, so that the later tree cannot catch the
# new value in the same edge.
set report {}
set order_lines {}
foreach order $chains bit $chain_inputs {
  # A buffer at the input pin drives the chain's first register.
  set in_bterm [$block findBTerm "scan_in\[$bit\]"]
  if {[$in_bterm getNet] eq "NULL"} {
    $in_bterm connect [unique_net "scan_in\[$bit\]"]
  }
  set in_buffer [unique_inst $port_buffer_master "scan_in_buffer_$bit"]
  set previous_net [unique_net "scan_in_drive_$bit"]
  [$in_buffer findITerm A] connect [$in_bterm getNet]
  [$in_buffer findITerm X] connect $previous_net
  place_port_buffer $in_buffer $in_bterm
  set previous ""
  set latches 0
  set position 0
  set domains {}
  foreach flop $order {
    set inst [dict get $flop inst]
    set domain [dict get $flop domain]
    if {$previous ne "" && [dict get $previous domain] ne $domain} {
      set source [dict get $previous inst]
      set latch [unique_inst $lockup_master "scan_lockup_${bit}_$latches"]
      set tie [unique_inst $tie_master "scan_lockup_tie_${bit}_$latches"]
      set tie_net [unique_net "scan_lockup_high_${bit}_$latches"]
      set latch_net [unique_net "scan_lockup_q_${bit}_$latches"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [dict get $previous clock]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      place_beside $latch $source
      place_beside $tie $source
      lappend order_lines [join [list $bit $position [$latch getName] lockup [dict get $previous domain]] "\t"]
      set previous_net $latch_net
      incr latches
    }
    if {$domain ni $domains} {
      lappend domains $domain
    }
    [$inst findITerm SCD] connect $previous_net
    lappend order_lines [join [list $bit $position [$inst getName] flop $domain] "\t"]
    set previous_net [output_net $inst]
    set previous $flop
    incr position
  }

  # The tie on the output goes; a buffer at the pin drives it.
  set out_bterm [$block findBTerm "scan_out\[$bit\]"]
  set out_net [$out_bterm getNet]
  if {$out_net ne "NULL"} {
    $out_bterm disconnect
    remove_unread $out_net
  }
  set buffer [unique_inst $port_buffer_master "scan_out_buffer_$bit"]
  set port_net [unique_net "scan_out_drive_$bit"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $port_net
  $out_bterm connect $port_net
  place_port_buffer $buffer $out_bterm

  set first [[dict get [lindex $order 0] inst] getName]
  set last [[dict get [lindex $order end] inst] getName]
  lappend report [list $bit [llength $order] $latches [join $domains ">"] $first $last]
}

global_connect
detailed_placement
check_placement -verbose -report_file_name $results/reports/stitch_placement.rpt
check_supply_pins

# check
# Each chain is walked from its input buffer through SCD pins and lockup
# latches to its output port, and must hold its share of the registers.
set visited 0
foreach line $report {
  lassign $line bit length
  set in_buffer [$block findInst "scan_in_buffer_$bit"]
  if {[[$in_buffer findITerm A] getNet] ne [[$block findBTerm "scan_in\[$bit\]"] getNet]} {
    fail "chain $bit does not start at scan_in\[$bit\]"
  }
  set net [[$in_buffer findITerm X] getNet]
  set count 0
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [master_name [$iterm getInst]]
      if {($pin eq "SCD" && $master in $scan_masters) \
            || ($pin eq "D" && [string match scan_lockup_* [[$iterm getInst] getName]]) \
            || ($pin eq "A" && [[$iterm getInst] getName] eq "scan_out_buffer_$bit")} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      fail "chain $bit branches or breaks after $count registers"
    }
    set inst [[lindex $next 0] getInst]
    if {[$inst getName] eq "scan_out_buffer_$bit"} {
      break
    }
    if {[master_name $inst] in $scan_masters} {
      incr count
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $bit stops at [$inst getName]"
    }
  }
  set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  if {[[$inst findITerm X] getNet] ne $out_net} {
    fail "chain $bit does not reach scan_out\[$bit\]"
  }
  if {$count != $length} {
    fail "chain $bit holds $count registers, planned $length"
  }
  incr visited $count
}
if {$visited != [llength $flops]} {
  fail "chains hold $visited of [llength $flops] scan flops"
}

# reports
set channel [open $results/reports/scan_chains.rpt w]
puts $channel [format "%-6s %-7s %-8s %-22s %s" chain flops lockups trees "first / last"]
foreach line $report {
  lassign $line bit length latches domains first last
  puts $channel [format "%-6s %-7d %-8d %-22s %s / %s" $bit $length $latches $domains $first $last]
  puts [format "scan chain %d: %d flops, %d lockup latches, %s" $bit $length $latches $domains]
}
close $channel
set channel [open $results/reports/scan_chains.tsv w]
puts $channel [join {chain position instance kind tree} "\t"]
puts $channel [join $order_lines "\n"]
close $channel
puts "scan chains: [llength $report], $visited flops, $early synchronizer first stages kept off chain ends"

save_stage $results stitch
