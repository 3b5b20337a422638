# Hold buffers of one level by cell type, with their area and share of the
# level's standard-cell area

source [file dirname [info script]]/../../scripts/load_layout.tcl
set report [required_env HANDOFF_REPORT]
file mkdir [file dirname $report]
set block [load_layout]

# Counted as the project's hold-buffer check counts them: cells that hold
# repair named hold<N>, and every kit delay cell, over all standard cells
# without fill, decap, taps and antenna diodes.
set total 0.0
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [physical_only $master]} {
    continue
  }
  set area [area_um2 $master]
  set total [expr {$total + $area}]
  if {[regexp {^hold\d+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    dict lappend areas [$master getName] $area
  }
}
if {$total == 0} {
  fail "no standard cells in [$block getName]"
}

set lines [list "hold buffers of [$block getName]" "" [format "%-24s %8s %12s" cell count "area (um2)"]]
set count 0
set hold 0.0
foreach name [lsort [dict keys $areas]] {
  set cells [dict get $areas $name]
  set area [tcl::mathop::+ 0.0 {*}$cells]
  lappend lines [format "%-24s %8d %12.1f" $name [llength $cells] $area]
  incr count [llength $cells]
  set hold [expr {$hold + $area}]
}
lappend lines [format "%-24s %8d %12.1f" total $count $hold]
lappend lines "" [format "standard-cell area %.1f um2, hold buffers %.2f%% of it" $total [expr {100 * $hold / $total}]]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
