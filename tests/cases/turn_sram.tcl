# Deliberate fault for the floorplan check: the first SRAM of a placed DEF turned by 90 degrees
# tclsh tests/cases/turn_sram.tcl PLACED.def OUT.def

lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

set pattern {(RM_IHPSG13_2P_512x32_c2_bm_bist\s*\+\s*(?:FIXED|FIRM|PLACED)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*)(\w+)}
if {![regexp -indices $pattern $text -> head orient]} {
  puts stderr "no placed SRAM in $source"
  exit 1
}
set text [string replace $text {*}$orient W]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
