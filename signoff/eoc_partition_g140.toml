include = ["signoff/eoc_partition_g140.limits.toml", "signoff/eoc_partition.common.toml"]
design = "build/g140/designs/eoc_partition.json"

# Speed grade G140: release 1.1's function with clk_ro at 140 MHz, laid out
# afresh from its own synthesis
[files]
synth = "build/g140/synth/eoc_partition/synth.v"
def = "build/g140/eoc_partition/final.def"
gds = "build/g140/eoc_partition/final.gds"

# Modes. Shift and capture run on the 50 ns scan clock, as in release 1.1.
# Budgets toward the top on clk_ro take half the grade's period on each side
# in functional mode, and those of release 1.1 in the test modes.
[[mode]]
name = "func"
sdc = ["constraints/eoc_partition_g140_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eoc_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eoc_partition_capture.sdc"]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.3, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "cfg_*"
modes = ["shift", "capture"]
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bx_strobe"
modes = ["func"]
input_ns = [0.3, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bx_strobe"
modes = ["shift", "capture"]
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bx_now*"
modes = ["func"]
input_ns = [0.3, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bx_now*"
modes = ["shift", "capture"]
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bx_trigger"
modes = ["func"]
input_ns = [0.3, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bx_trigger"
modes = ["shift", "capture"]
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bx_clear"
modes = ["func"]
input_ns = [0.3, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bx_clear"
modes = ["shift", "capture"]
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "hit_credit"
modes = ["func"]
input_ns = [0.3, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "hit_credit"
modes = ["shift", "capture"]
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_ro_n"
modes = ["func"]
input_ns = [0.3, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_ro_n"
modes = ["shift", "capture"]
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "hit_valid"
modes = ["func"]
output_ns = [-0.3, 3.5]
load_ff = 20

[[timing.port]]
name = "hit_valid"
modes = ["shift", "capture"]
output_ns = [-0.3, 4.2]
load_ff = 20

[[timing.port]]
name = "hit_word*"
modes = ["func"]
output_ns = [-0.3, 3.5]
load_ff = 20

[[timing.port]]
name = "hit_word*"
modes = ["shift", "capture"]
output_ns = [-0.3, 4.2]
load_ff = 20

[[timing.port]]
name = "hit_last"
modes = ["func"]
output_ns = [-0.3, 3.5]
load_ff = 20

[[timing.port]]
name = "hit_last"
modes = ["shift", "capture"]
output_ns = [-0.3, 4.2]
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.3, 3.5]
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [-0.3, 4.2]
load_ff = 20
