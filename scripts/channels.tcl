# Channel widths between the partitions at the top

source [file dirname [info script]]/load_layout.tcl
set block [load_layout]
set dbu [$block getDbUnitsPerMicron]
set partition_master [expr {[info exists ::env(CHECK_PARTITION)] ? $::env(CHECK_PARTITION) : "eoc_partition"}]
set widest_allowed 40.0

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      fail "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
if {[llength $boxes] != 4} {
  fail "[llength $boxes] instances of $partition_master, expected 4"
}

# The partitions stand in one row, so a channel is the gap in x between neighbours.
set boxes [lsort -integer -index 0 $boxes]
set failed 0
foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
  lassign $west west_x1 west_y1 west_x2 west_y2 west_name
  lassign $east east_x1 east_y1 east_x2 east_y2 east_name
  set width [expr {($east_x1 - $west_x2) / double($dbu)}]
  set facing [expr {(min($west_y2, $east_y2) - max($west_y1, $east_y1)) / double($dbu)}]
  set ok [expr {$width >= 0 && $width <= $widest_allowed && $facing > 0}]
  puts [format "%s channel %s | %s: %.2f um wide, %.2f um long" [expr {$ok ? "PASS" : "FAIL"}] \
    $west_name $east_name $width $facing]
  incr failed [expr {!$ok}]
}
if {$failed > 0} {
  puts "FAIL channels: $failed of 3 are wider than $widest_allowed um, overlap or do not face each other"
  exit 1
}
puts "PASS channels: all 3 at most $widest_allowed um"
