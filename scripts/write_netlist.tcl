# Netlist of a saved stage, for the scan shift simulation before the final one

source [file dirname [info script]]/../flow/common.tcl

read_db [required_file [required_env CHECK_LAYOUT]]
write_verilog [required_env CHECK_NETLIST]
