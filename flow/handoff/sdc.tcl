# Self-contained constraints of one level in one mode, as sign-off times the
# routed level: clocks propagated and port budgets tied to the register
# nearest the mean clock arrival at every corner. HANDOFF_STEP=write writes
# them; HANDOFF_STEP=check times the written file again and fails unless
# every endpoint keeps its slack.

source [file dirname [info script]]/../common.tcl

set level [required_env HANDOFF_LEVEL]
set mode [required_env HANDOFF_MODE]
set step [required_env HANDOFF_STEP]
set out [required_env HANDOFF_OUT]
set endpoints [required_env HANDOFF_ENDPOINTS]
set written $out/sdc/${level}_$mode.sdc
file mkdir $out/sdc

# every corner at once
read_db [required_file [required_env HANDOFF_LAYOUT]]
define_corners {*}[dict keys $corners]
dict for {corner suffixes} $corners {
  lassign $suffixes cell_suffix sram_suffix
  read_liberty -corner $corner [required_file $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
  read_liberty -corner $corner [required_file $sram_dir/lib/${sram_master}_$sram_suffix.lib]
  if {[info exists ::env(HANDOFF_PARTITION_LIB)]} {
    read_liberty -corner $corner [required_file [string map [list CORNER $corner] $::env(HANDOFF_PARTITION_LIB)]]
  }
  read_spef -corner $corner [required_file [string map [list CORNER $corner] [required_env HANDOFF_SPEF]]]
}

switch $step {
  write {
    set ::clock_tree_built 1
    read_sdc_strict [required_env HANDOFF_SDC]
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $written

    # The writer names the first corner's library in each set_driving_cell,
    # which no session at another corner has. The cell name alone serves
    # every corner.
    set lines [list "# $level, $mode mode, written from [required_env HANDOFF_SDC] on the routed layout." \
      "# That file gives the reason for each exception."]
    foreach line [split [read_text $written] "\n"] {
      if {[string match set_driving_cell* $line]} {
        regsub { -library \S+} $line {} line
      }
      lappend lines $line
    }
    set channel [open $written w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    set report $endpoints
  }
  check {
    if {[regexp -line {^\s*source\s} [read_text [required_file $written]]]} {
      fail "$written sources another file"
    }
    read_sdc_strict $written
    set report $endpoints.check
  }
  default {
    fail "HANDOFF_STEP is write or check, not $step"
  }
}

# endpoints
report_checks -path_delay min_max -group_path_count 500 -format end -digits 4 > $report
report_tns -digits 4 >> $report
report_wns -digits 4 >> $report
puts [format "%s %s: setup worst slack %.3f ns, hold worst slack %.3f ns over [dict keys $corners]" \
  $level $mode [sta::worst_slack -max] [sta::worst_slack -min]]

# Messages of the timer land in the report too, at whichever step first
# needs them, so they are left out of the comparison.
proc report_lines {path} {
  return [lsearch -all -inline -not -regexp [split [read_text [required_file $path]] "\n"] {^\[(WARNING|INFO)}]
}

if {$step eq "check"} {
  set before [report_lines $endpoints]
  set after [report_lines $report]
  foreach old $before new $after {
    if {$old ne $new} {
      fail "$written times differently from the constraints it was written from:\n  before: $old\n  after:  $new"
    }
  }
  puts "$written times every endpoint as its source constraints do ([llength $before] report lines)"
}
