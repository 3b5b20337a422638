# Standard cells without fill, decap and taps over the core less the macro footprints

source [file dirname [info script]]/load_layout.tcl
set block [load_layout]
set dbu [$block getDbUnitsPerMicron]

# core less macros and placement blockages
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
proc overlap_um2 {box core dbu} {
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * double($dy) / $dbu / $dbu : 0.0}]
}
set macro_area 0.0
set macros 0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [overlap_um2 [$inst getBBox] $core $dbu]}]
    incr macros
  } elseif {[string match CORE* [$master getType]] && ![physical_only $master]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cells
  }
}
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set blocked_area [expr {$blocked_area + [overlap_um2 [$blockage getBBox] $core $dbu]}]
  }
}
set free_area [expr {$core_area - $macro_area - $blocked_area}]
if {$cells == 0 || $free_area <= 0} {
  fail "no standard cells or no free core in [$block getName]"
}
set utilization [expr {$cell_area / $free_area}]
puts [format "utilization %s: %.2f%% (%d cells, %.0f um2 over %.0f um2: core %.0f less %d macros %.0f and blockages %.0f)" \
  [$block getName] [expr {100 * $utilization}] $cells $cell_area $free_area $core_area $macros $macro_area $blocked_area]

# The target window applies to the partition only
if {[info exists ::env(CHECK_WINDOW)]} {
  lassign $::env(CHECK_WINDOW) low high
  if {![string is double -strict $low] || ![string is double -strict $high]} {
    fail "CHECK_WINDOW is '$::env(CHECK_WINDOW)', not two fractions"
  }
  if {$utilization < $low || $utilization > $high} {
    puts [format "FAIL utilization: %.2f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
    exit 1
  }
  puts [format "PASS utilization: within %.0f%% to %.0f%%" [expr {100 * $low}] [expr {100 * $high}]]
}
