# Netlist and placement-estimated parasitics of a placed level. Its clock
# nets have no tree and no parasitics, so the flat checks must refuse them.

source [file dirname [info script]]/../../../flow/common.tcl

set corner [required_env CASE_CORNER]
read_db [required_file [required_env CASE_LAYOUT]]
set views [expr {[info exists ::env(CASE_VIEWS)] ? $::env(CASE_VIEWS) : ""}]
read_corner_libraries $corner {*}[lmap view $views {string map [list CORNER $corner] $view}]
set_wire_values
estimate_parasitics -placement -spef_file [required_env CASE_SPEF]
write_verilog [required_env CASE_NETLIST]
