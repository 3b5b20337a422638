# eoc_top: macros, crossings, port budgets, power and decks shared by its configurations and grades

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_bx_n", "rst_ro_n", "rst_link_n"]
modes = ["func"]
reason = "pad resets, asserted asynchronously and released by eoc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_bx_n", "rst_ro_n", "rst_link_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers and the tester drives the resets on clk_scan"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_sync.write_gray", "u_crossing_sync.read_gray", "u_derandomizer.write_gray_published", "u_derandomizer.read_gray"]
reason = "Gray pointers of the crossing FIFO and the derandomizer, one bit a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_decoder.config_toggle"]
reason = "toggle that announces a held configuration word"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_sync.entry"]
reason = "crossing FIFO entries, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_command_decoder.config_address", "u_command_decoder.config_data"]
reason = "held configuration word, taken only on the synchronized toggle"

# Ports beside the locked matrix, command and link budgets
[[timing.clock]]
name = "p*_mx_clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "link_clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "p*_mx_req*"
modes = ["shift"]
input_ns = [0.8, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "p*_mx_bus*"
modes = ["shift"]
input_ns = [0.8, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "p*_mx_ack*"
modes = ["shift"]
output_ns = [0.0, 3.8]
load_ff = 20

[[timing.port]]
name = "p*_mx_ts*"
modes = ["shift", "capture"]
output_ns = [2.0, 10.0]
load_ff = 20

[[timing.port]]
name = "p*_mx_clk"
load_ff = 20

[[timing.port]]
name = "cmd*"
modes = ["shift", "capture"]
input_ns = [2.0, 13.75]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "link_data*"
modes = ["shift", "capture"]
output_ns = [2.0, 2.0]
load_ff = 20

[[timing.port]]
name = "link_check*"
modes = ["shift", "capture"]
output_ns = [2.0, 2.0]
load_ff = 20

[[timing.port]]
name = "link_frame"
modes = ["shift", "capture"]
output_ns = [2.0, 2.0]
load_ff = 20

[[timing.port]]
name = "link_clk"
load_ff = 20

[[timing.port]]
name = "rst_*"
modes = ["shift", "capture"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 20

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
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on scan chain steps from the clk_bx and clk_link trees to the later clk_ro tree"

# The supply enters at the south edge, west and east of the monitor keep-out:
# 20 feed points per rail, each on a band strap, 20 um from the edge.
[power]
sources.VDD = [["TopMetal1", 56.20, 1.89], ["TopMetal1", 283.00, 1.89], ["TopMetal1", 509.80, 1.89], ["TopMetal1", 812.20, 1.89], ["TopMetal1", 1039.00, 1.89], ["TopMetal1", 1265.80, 1.89], ["TopMetal1", 1556.68, 1.89], ["TopMetal1", 1783.48, 1.89], ["TopMetal1", 2010.28, 1.89], ["TopMetal1", 2312.68, 1.89], ["TopMetal1", 3510.76, 1.89], ["TopMetal1", 3737.56, 1.89], ["TopMetal1", 3964.36, 1.89], ["TopMetal1", 4266.76, 1.89], ["TopMetal1", 4490.52, 1.89], ["TopMetal1", 4708.84, 1.89], ["TopMetal1", 5011.24, 1.89], ["TopMetal1", 5238.04, 1.89], ["TopMetal1", 5464.84, 1.89], ["TopMetal1", 5767.24, 1.89]]
sources.VSS = [["TopMetal1", 18.40, 1.89], ["TopMetal1", 320.80, 1.89], ["TopMetal1", 547.60, 1.89], ["TopMetal1", 774.40, 1.89], ["TopMetal1", 1001.20, 1.89], ["TopMetal1", 1303.60, 1.89], ["TopMetal1", 1518.88, 1.89], ["TopMetal1", 1821.28, 1.89], ["TopMetal1", 2048.08, 1.89], ["TopMetal1", 2274.88, 1.89], ["TopMetal1", 3472.96, 1.89], ["TopMetal1", 3699.76, 1.89], ["TopMetal1", 4002.16, 1.89], ["TopMetal1", 4228.96, 1.89], ["TopMetal1", 4472.52, 1.89], ["TopMetal1", 4746.64, 1.89], ["TopMetal1", 4973.44, 1.89], ["TopMetal1", 5200.24, 1.89], ["TopMetal1", 5502.64, 1.89], ["TopMetal1", 5729.44, 1.89]]

[decks]
extra_rules = false   # as at a release: the extra rules run on one core and take hours on a die of 11.9 mm2
