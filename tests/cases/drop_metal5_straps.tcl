# Deliberate fault for the floorplan check: a placed DEF without its vertical Metal5 straps
# tclsh tests/cases/drop_metal5_straps.tcl PLACED.def OUT.def

lassign $argv source target
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# A strap that opens a net's wiring (+ ROUTED) hands that keyword to the
# next shape that stays.
set strap {^\s*(\+ ROUTED|NEW) Metal5 \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)\s*$}
set kept {}
set dropped 0
set opening 0
set in_special 0
foreach line $lines {
  if {[string match "SPECIALNETS *" $line]} {
    set in_special 1
  } elseif {[string match "END SPECIALNETS*" $line]} {
    set in_special 0
  }
  if {$in_special && [regexp $strap $line -> keyword x1 x2] && $x1 == $x2} {
    incr dropped
    if {$keyword eq "+ ROUTED"} {
      set opening 1
    }
    continue
  }
  if {$opening} {
    regsub {^(\s*)NEW } $line {\1+ ROUTED } line
    set opening 0
  }
  lappend kept $line
}
if {$dropped == 0} {
  puts stderr "no vertical Metal5 strap in $source"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "dropped $dropped vertical Metal5 straps"
