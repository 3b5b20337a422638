# Clock insertion delay from the block port and skew over partitions and top

source [file dirname [info script]]/load_flat.tcl
set corner [required_env CHECK_CORNER]
set work [required_env CHECK_WORK]
file mkdir $work

set partitions [load_flat]
read_sdc_strict [required_file [required_env CHECK_SDC]]
require_parasitics $work
set_propagated_clock [all_clocks]
# The targets are on nominal delays, so the variation derates go.
unset_timing_derate

# Limits per clock in ns: insertion, skew
set limits {
  clk_ro   {5.1 0.6}
  clk_bx   {2.7 0.5}
  clk_link {2.7 0.5}
}

proc level_of {name partitions} {
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      return $partition
    }
  }
  return top
}

set failed 0
set channel [open $work/clock_tree_$corner.rpt w]
dict for {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  set latest -1e9
  set earliest 1e9
  set levels {}
  set sinks 0
  # Insertion counts from the clock port, after the driver that the
  # constraints put on it.
  set port_arrival [get_property [get_ports $clock] arrival_max_rise]
  if {![string is double -strict $port_arrival]} {
    fail "no clock arrival at port $clock"
  }
  # The SRAMs are clocked early on purpose, so only standard cells count.
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![string match sg13g2_* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at $name"
    }
    set arrival [expr {$arrival - $port_arrival}]
    incr sinks
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $name
    }
    set level [level_of $name $partitions]
    if {![dict exists $levels $level]} {
      dict set levels $level [list $arrival $arrival 0]
    }
    lassign [dict get $levels $level] low high count
    dict set levels $level [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
  }
  if {$sinks == 0} {
    fail "no registers on $clock"
  }
  set skew [expr {$latest - $earliest}]
  set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
  incr failed [expr {!$ok}]
  puts [format "%s clock tree %s %s: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), %d registers" \
    [expr {$ok ? "PASS" : "FAIL"}] $clock $corner $latest $insertion_limit $skew $skew_limit $sinks]
  puts $channel [format "%s: %d registers, earliest %.3f ns at %s, latest %.3f ns at %s" \
    $clock $sinks $earliest $earliest_pin $latest $latest_pin]
  dict for {level range} $levels {
    lassign $range low high count
    puts $channel [format "  %-16s %6d registers  %.3f to %.3f ns" $level $count $low $high]
  }
}
close $channel
if {$failed > 0} {
  exit 1
}
