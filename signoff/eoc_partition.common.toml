# eoc_partition: macros, port budgets and allowances shared by its configurations and grades

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Budgets toward the top, and the test modes that the locked limits leave out
[[timing.clock]]
name = "mx_clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "mx_req*"
modes = ["shift"]
input_ns = [0.8, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "mx_bus*"
modes = ["shift"]
input_ns = [0.8, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "mx_ack*"
modes = ["shift"]
output_ns = [0.0, 3.8]
load_ff = 20

[[timing.port]]
name = "mx_ts*"
modes = ["shift", "capture"]
output_ns = [2.0, 10.0]
load_ff = 20

[[timing.port]]
name = "mx_clk"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.3, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bx_gray*"
input_ns = [0.3, 12.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_bx_n"
input_ns = [0.3, 12.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[allow]]
what = "constant_output"
names = ["hit_word[31]", "hit_word[30]", "hit_word[27]", "hit_word[26]"]
reason = "the partition sends only hit and end words, whose type keeps bits 31:30 at 0, and drives zero in the partition field"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on scan chain steps from the clk_bx tree to the later clk_ro tree"
