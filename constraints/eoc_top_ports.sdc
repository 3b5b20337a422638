# Top-level derates and port budgets, sourced by each mode after its clocks
# and case analysis
# The mode sets bx_clock, ro_clock, link_clock, matrix_by_pin (1 where the
# matrix ports count from the forwarded clocks) and link_by_pin (1 where the
# lanes count from link_clk).

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Partition outputs
# A partition sends only hit and end words, so hit_word[31:30] stay 0 and its
# timing view has no arc for them.
set_case_analysis 0 [get_pins {u_partition_*/hit_word[31] u_partition_*/hit_word[30]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set bx_registers [at_mean_arrival $bx_clock]
set ro_registers [at_mean_arrival $ro_clock]
set link_registers [at_mean_arrival $link_clock]

# Matrix, one group per partition
foreach partition {0 1 2 3} {
  if {$matrix_by_pin} {
    set matrix_reference [list -clock p${partition}_mx_clk]
  } else {
    set matrix_reference $ro_registers
  }
  set matrix_inputs [get_ports "p${partition}_mx_req\[*\] p${partition}_mx_bus\[*\]"]
  set_input_delay {*}$matrix_reference -max 4.2 $matrix_inputs
  set_input_delay {*}$matrix_reference -min 0.8 $matrix_inputs
  set_output_delay {*}$matrix_reference -max 3.8 [get_ports "p${partition}_mx_ack\[*\]"]
  set_output_delay {*}$matrix_reference -min 0.0 [get_ports "p${partition}_mx_ack\[*\]"]
}

# Timestamp to the matrix
set_output_delay {*}$bx_registers -max 10.0 [get_ports {p*_mx_ts[*]}]
set_output_delay {*}$bx_registers -min $timestamp_hold [get_ports {p*_mx_ts[*]}]

# Commands
set_input_delay {*}$bx_registers -max 13.75 [get_ports {cmd[*]}]
set_input_delay {*}$bx_registers -min 2.0 [get_ports {cmd[*]}]

# Link lanes, valid from 2.0 ns before to 1.0 ns after each link_clk edge
if {$link_by_pin} {
  set link_reference {-clock link_clk}
} else {
  set link_reference $link_registers
}
set lanes [get_ports {link_data[*] link_check[*] link_frame}]
set_output_delay {*}$link_reference -max 2.0 $lanes
set_output_delay {*}$link_reference -min $lane_hold $lanes
