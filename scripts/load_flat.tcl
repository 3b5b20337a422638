# Both levels joined flat at one corner: each level's final netlist, the top
# linked over the partition's, and each level's parasitics, the partition's
# once for every instance

source [file dirname [info script]]/../flow/common.tcl

proc load_flat {} {
  set corner [required_env CHECK_CORNER]
  if {![dict exists $::corners $corner]} {
    fail "no corner $corner"
  }
  read_kit_lefs
  read_corner_libraries $corner
  read_verilog [required_file [required_env CHECK_PARTITION_NETLIST]]
  read_verilog [required_file [required_env CHECK_TOP_NETLIST]]
  link_design -hier eoc_top

  set partitions [lsort [lmap cell [get_cells -filter "ref_name =~ eoc_partition*" *] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] instances of eoc_partition in the top netlist, expected 4"
  }
  read_spef [required_file [required_env CHECK_TOP_SPEF]]
  foreach partition $partitions {
    read_spef -path $partition [required_file [required_env CHECK_PARTITION_SPEF]]
  }
  return $partitions
}

# Nets that the parasitics left out would time as ideal wires. Tie cells and
# outputs that drive nothing need none.
proc require_parasitics {work} {
  report_parasitic_annotation -report_unannotated > $work/annotation.rpt
  set text [read_text $work/annotation.rpt]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] \
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "cannot read the annotation report $work/annotation.rpt"
  }
  set missing {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "cannot find $name of the annotation report"
    }
    if {[get_property [get_property $pin liberty_port] name] in {L_HI L_LO}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
          + [llength [get_ports -quiet -of_objects $net]] == 0} {
      continue
    }
    lappend missing $name
  }
  if {[llength $missing] > 0} {
    set channel [open $work/unannotated.txt w]
    puts $channel [join $missing "\n"]
    close $channel
    fail "[llength $missing] drivers lack parasitics, listed in $work/unannotated.txt"
  }
}
