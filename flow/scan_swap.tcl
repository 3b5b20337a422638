# Scan flops in place of plain ones; chains are stitched after placement

source [file dirname [info script]]/common.tcl
source [required_file [required_env FLOW_SETTINGS]]

set results [required_env FLOW_RESULTS]
load_stage $results floorplan slow

set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  fail "no net on port $scan_enable_port"
}
set enable [$enable_port getNet]

# swap
# The twin has the flop's pins plus SCD and SCE, so the instance is made anew
# under its own name and takes over every net. SCE joins the scan enable now.
# SCD stays open until the chains are stitched by location.
set swapped {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $plain]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable
  dict incr swapped $plain
}

# check
set left 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    incr left
  }
  if {$master in [dict values $scan_twins]} {
    incr scan_flops
    if {[[$inst findITerm SCE] getNet] ne $enable} {
      fail "[$inst getName] has its scan enable off $scan_enable_port"
    }
  }
}
dict for {plain count} $swapped {
  puts "swapped $count $plain for [dict get $scan_twins $plain]"
}
if {$left > 0 || $scan_flops == 0} {
  fail "$left plain flops left, $scan_flops scan flops"
}
puts "scan flops: $scan_flops"

save_stage $results scan
