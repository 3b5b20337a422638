# Hold-buffer area over all standard cells of one level

source [file dirname [info script]]/load_layout.tcl
set block [load_layout]
set limit 0.08

set total 0.0
set hold 0.0
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [physical_only $master]} {
    continue
  }
  set area [area_um2 $master]
  set total [expr {$total + $area}]

  # Hold repair names each cell it inserts hold<N>, and only it places the
  # kit's delay cells, which synthesis may not use. Either mark counts, so
  # that a delay cell that an ECO inserted under another name counts too.
  if {[regexp {^hold\d+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold [expr {$hold + $area}]
    dict incr kinds [$master getName]
  }
}
if {$total == 0} {
  fail "no standard cells in [$block getName]"
}
set share [expr {$hold / $total}]
dict for {name count} $kinds {
  puts [format "  %-24s %6d" $name $count]
}
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
puts [format "%s hold buffers %s: %.2f%% of standard cell area (%.0f of %.0f um2), limit %.0f%%" \
  $verdict [$block getName] [expr {100 * $share}] $hold $total [expr {100 * $limit}]]
if {$verdict eq "FAIL"} {
  exit 1
}
