# eoc_partition at 118 MHz (releases 1.0 and 1.1): modes, and budgets toward the top on clk_ro, half the period each side

[[mode]]
name = "func"
sdc = ["constraints/eoc_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eoc_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eoc_partition_capture.sdc"]

[[timing.port]]
name = "cfg_*"
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bx_strobe"
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bx_now*"
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bx_trigger"
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bx_clear"
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "hit_credit"
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_ro_n"
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "hit_valid"
output_ns = [-0.3, 4.2]
load_ff = 20

[[timing.port]]
name = "hit_word*"
output_ns = [-0.3, 4.2]
load_ff = 20

[[timing.port]]
name = "hit_last"
output_ns = [-0.3, 4.2]
load_ff = 20

[[timing.port]]
name = "scan_out*"
output_ns = [-0.3, 4.2]
load_ff = 20

