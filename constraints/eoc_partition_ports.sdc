# Partition derates and port budgets, sourced by each mode after its clocks
# and case analysis
# The mode sets ro_clock, bx_clock and matrix_clock (empty where the matrix
# ports count from the registers' mean clock).

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set ro_registers [at_mean_arrival $ro_clock]
set bx_registers [at_mean_arrival $bx_clock]

# Matrix
if {$matrix_clock ne ""} {
  set matrix_reference [list -clock $matrix_clock]
} else {
  set matrix_reference $ro_registers
}
set matrix_inputs [get_ports {mx_req[*] mx_bus[*]}]
set_input_delay {*}$matrix_reference -max 4.2 $matrix_inputs
set_input_delay {*}$matrix_reference -min 0.8 $matrix_inputs
set_output_delay {*}$matrix_reference -max 3.8 [get_ports {mx_ack[*]}]
set_output_delay {*}$matrix_reference -min 0.0 [get_ports {mx_ack[*]}]

# Timestamp to the matrix
set_output_delay {*}$bx_registers -max 10.0 [get_ports {mx_ts[*]}]
set_output_delay {*}$bx_registers -min $timestamp_hold [get_ports {mx_ts[*]}]

# Toward the top on clk_ro
# Each side gets half the period, and half of the 0.6 ns clk_ro skew between
# partition and top for hold. The budget is that of the 8.474 ns period
# unless the mode sets its grade's (ro_port_budget).
if {![info exists ro_port_budget]} {
  set ro_port_budget 4.2
}
set ro_inputs [get_ports {rst_ro_n cfg_* bx_strobe bx_now[*] bx_trigger bx_clear hit_credit}]
set_input_delay {*}$ro_registers -max $ro_port_budget $ro_inputs
set_input_delay {*}$ro_registers -min 0.3 $ro_inputs
set ro_outputs [get_ports {hit_valid hit_word[*] hit_last scan_out[*]}]
set_output_delay {*}$ro_registers -max $ro_port_budget $ro_outputs
set_output_delay {*}$ro_registers -min -0.3 $ro_outputs

# Toward the top on clk_bx
set bx_inputs [get_ports {rst_bx_n bx_gray[*]}]
set_input_delay {*}$bx_registers -max 12.5 $bx_inputs
set_input_delay {*}$bx_registers -min 0.3 $bx_inputs
