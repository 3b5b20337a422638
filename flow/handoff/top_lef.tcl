# eoc_top abstract LEF with the monitor keep-out left open on every layer

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../top/settings.tcl

set out [required_env HANDOFF_OUT]
file mkdir $out/lef
read_db [required_file [required_env HANDOFF_LAYOUT]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# keep-out
# The floorplan obstructs the keep-out on every routing and cut layer, so
# that the top's own wires stay out. It is the one obstruction box that
# every routing layer shares and that stands on the south edge.
set routing_layers [lmap layer [[ord::get_db_tech] getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set layers_of_box {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend layers_of_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set keepouts {}
dict for {box layers} $layers_of_box {
  set missing [lmap layer $routing_layers {expr {$layer in $layers ? [continue] : $layer}}]
  if {[llength $missing] == 0 && [lindex $box 1] == [[$block getDieArea] yMin]} {
    lappend keepouts $box
  }
}
if {[llength $keepouts] != 1} {
  fail "expected one keep-out on the south edge obstructed on every routing layer, found [llength $keepouts]"
}
lassign [lindex $keepouts 0] x1 y1 x2 y2
set hole [lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($dbu)}}]
puts [format "keep-out %.3f x %.3f um at x %.3f" [expr {($x2 - $x1) / double($dbu)}] \
  [expr {($y2 - $y1) / double($dbu)}] [lindex $hole 0]]

# abstract
# Each layer in use is obstructed over the whole die, keep-out included,
# so the keep-out is cut out of every obstruction rectangle afterwards.
set whole $out/lef/$design.lef.tmp
write_abstract_lef -bloat_occupied_layers $whole

proc cut_hole {rect hole} {
  lassign $rect left bottom right top
  lassign $hole hole_left hole_bottom hole_right hole_top
  if {$hole_left >= $right || $hole_right <= $left || $hole_bottom >= $top || $hole_top <= $bottom} {
    return [list $rect]
  }
  set pieces {}
  if {$hole_left > $left} {
    lappend pieces [list $left $bottom $hole_left $top]
  }
  if {$hole_right < $right} {
    lappend pieces [list $hole_right $bottom $right $top]
  }
  set middle_left [expr {max($left, $hole_left)}]
  set middle_right [expr {min($right, $hole_right)}]
  if {$hole_bottom > $bottom} {
    lappend pieces [list $middle_left $bottom $middle_right $hole_bottom]
  }
  if {$hole_top < $top} {
    lappend pieces [list $middle_left $hole_top $middle_right $top]
  }
  return $pieces
}

set lines {}
set in_obstructions 0
set cut 0
foreach line [split [read_text $whole] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line \
                -> indent left bottom right top]} {
    foreach piece [cut_hole [list $left $bottom $right $top] $hole] {
      lappend lines "${indent}RECT  [join $piece] ;"
    }
    incr cut
    continue
  } elseif {$in_obstructions && ![regexp {^\s*LAYER\s+\S+\s*;\s*$} $line]} {
    fail "cannot cut the keep-out out of this obstruction line: $line"
  }
  lappend lines $line
}
if {$cut == 0} {
  fail "the abstract has no obstruction rectangles"
}
set channel [open $out/lef/$design.lef w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file delete $whole
puts "keep-out cut out of $cut obstruction rectangles"
