# The monitor keep-out in eoc_top's abstract: open on every layer, with the
# obstructions covering the rest of the die on each layer they name
# tclsh flow/handoff/check_keepout.tcl ABSTRACT.lef

source [file join [file dirname [info script]] .. top settings.tcl]
set lef [lindex $argv 0]
set tolerance 0.01
set failures {}

proc fail_check {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc overlap {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}

# Open area of a layer outside the keep-out: the die cut into cells at every
# rectangle edge, each cell checked at its centre.
proc open_area {rects die hole} {
  set xs {}
  set ys {}
  foreach rect [list {*}$rects $die $hole] {
    lassign $rect left bottom right top
    lappend xs $left $right
    lappend ys $bottom $top
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      set point [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
      set cell [list {*}$point {*}$point]
      if {![overlap $cell $die] || [overlap $cell $hole]} {
        continue
      }
      set covered 0
      foreach rect $rects {
        if {[overlap $cell $rect]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
      }
    }
  }
  return $area
}

# read
if {$lef eq "" || ![file readable $lef]} {
  puts "FAIL: cannot read the abstract '$lef'"
  exit 1
}
set channel [open $lef]
set lines [split [read $channel] "\n"]
close $channel

set section ""
set layer ""
set size {}
set in_macro 0
set pin_rects {}
set obstruction_rects {}
set number {(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)}
foreach line $lines {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
    set in_macro [expr {$name eq $design}]
    continue
  }
  if {!$in_macro} {
    continue
  }
  if {[regexp "^\\s*SIZE\\s+$number\\s+BY\\s+$number\\s*;" $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section pin
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*END\s+\S+} $line]} {
    set in_macro [expr {![regexp "^\\s*END\\s+$design\\s*$" $line]}]
    set section ""
  } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$section ne "" && [regexp "^\\s*RECT\\s+$number\\s+$number\\s+$number\\s+$number\\s*;" $line -> x1 y1 x2 y2]} {
    set rect [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    if {$section eq "pin"} {
      dict lappend pin_rects $layer [list $pin $rect]
    } else {
      dict lappend obstruction_rects $layer $rect
    }
  } elseif {$section ne "" && [regexp {^\s*(POLYGON|VIA)\M} $line]} {
    fail_check "cannot judge this shape: [string trim $line]"
  }
}
if {[llength $size] != 2} {
  puts "FAIL: no MACRO $design with a SIZE in $lef"
  exit 1
}

# expected keep-out, as the floorplan sizes it
lassign $size width height
set keepout_width [expr {$keepout_width_share * $width}]
set keepout_height [expr {$keepout_height_share * $height}]
set keepout [list [expr {($width - $keepout_width) / 2.0}] 0.0 [expr {($width + $keepout_width) / 2.0}] $keepout_height]
lassign $keepout left bottom right top
set inner [list [expr {$left + $tolerance}] [expr {$bottom + $tolerance}] [expr {$right - $tolerance}] [expr {$top - $tolerance}]]
set outer [list [expr {$left - $tolerance}] [expr {$bottom - $tolerance}] [expr {$right + $tolerance}] [expr {$top + $tolerance}]]
set die [list 0.0 0.0 $width $height]
puts [format "keep-out %.3f x %.3f um from x %.3f, die %.2f x %.2f um" $keepout_width $keepout_height $left $width $height]

# obstructions
if {[dict size $obstruction_rects] == 0} {
  fail_check "no obstructions, so nothing marks the keep-out"
}
dict for {layer rects} $obstruction_rects {
  foreach rect $rects {
    if {[overlap $rect $inner]} {
      fail_check "obstruction on $layer over the keep-out: $rect"
    }
  }
  set open [open_area $rects $die $outer]
  if {$open > 0.01} {
    fail_check [format "%s leaves %.1f um2 open outside the keep-out" $layer $open]
  }
}

# pins
dict for {layer shapes} $pin_rects {
  if {![dict exists $obstruction_rects $layer]} {
    fail_check "pins on $layer, which has no obstruction"
  }
  foreach shape $shapes {
    lassign $shape pin rect
    if {[overlap $rect $inner]} {
      fail_check "pin $pin on $layer inside the keep-out: $rect"
    }
  }
}

if {[llength $failures] > 0} {
  puts "FAIL keep-out in $lef: [llength $failures] faults"
  exit 1
}
puts "PASS keep-out in $lef: open on all [dict size $obstruction_rects] obstructed layers\
  ([join [dict keys $obstruction_rects]]), obstructions cover the rest of the die"
