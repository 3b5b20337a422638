# Functional crossing bounds, set again for hold repair in test
# Hold repair in shift mode cannot see the functional constraints. The
# capture hold of a crossing is padded on the same paths that the functional
# mode bounds by set_max_delay, and unbounded padding there broke those
# bounds. Each bound is read from the functional SDC together with the
# registers that its clocks reach in the functional mode, and is set again on
# those pins in shift mode, so that the padding stays within it.

proc crossing_bounds {sdc} {
  set pattern {^set_max_delay\s+([0-9.]+)\s+-ignore_clock_latency\s+-from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]}
  set bounds {}
  foreach {line delay from to} [regexp -all -inline -line $pattern [read_text $sdc]] {
    set launch [lmap pin [all_registers -clock $from -clock_pins] {get_full_name $pin}]
    set capture [lmap pin [all_registers -clock $to -data_pins] {get_full_name $pin}]
    if {[llength $launch] == 0 || [llength $capture] == 0} {
      fail "no registers for the bound from $from to $to"
    }
    lappend bounds [list $delay $launch $capture]
  }
  if {[llength $bounds] == 0} {
    fail "no clock crossing bounds in $sdc"
  }
  return $bounds
}

proc set_crossing_bounds {bounds} {
  foreach bound $bounds {
    lassign $bound delay launch capture
    set_max_delay $delay -ignore_clock_latency -from [get_pins $launch] -to [get_pins $capture]
  }
  puts "crossing bounds set again for the repair: [llength $bounds]"
}
