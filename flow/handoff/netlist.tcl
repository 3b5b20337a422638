# Routed netlists of one level, with and without supply pins

source [file dirname [info script]]/../common.tcl

set level [required_env HANDOFF_LEVEL]
set out [required_env HANDOFF_OUT]
file mkdir $out/verilog
read_db [required_file [required_env HANDOFF_LAYOUT]]

# physical-only masters
# Fill, decap, taps and end caps carry no logic and leave the netlist
# without supplies. Antenna diodes stay in, because they load their nets
# and the SPEF names their pins.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                              ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
    dict incr physical [$master getName]
  }
}
puts "left out of $level.v: $physical"

write_verilog -remove_cells [dict keys $physical] $out/verilog/$level.v
write_verilog -include_pwr_gnd $out/verilog/${level}_pg.v
