# Grayling-EOC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                     # twice the estimate of 11,000 for the top's own logic; the size check allows 1.5 times this

[timing]
max_delay_ns = 8.0                # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "clk_ro"
modes = ["func"]
period_ns = 8.474                 # 118 MHz at the slow corner
uncertainty_ns = [0.05, 0.255]    # setup 3% of the period

[[timing.clock]]
name = "p*_mx_clk"                # clk_ro forwarded to the matrix by each partition
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "link_clk"                 # clk_link forwarded with the lanes
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_bx"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_scan"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "p*_mx_req*"
modes = ["func", "capture"]
input_ns = [0.8, 4.2]
against = "pin"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "p*_mx_bus*"
modes = ["func", "capture"]
input_ns = [0.8, 4.2]
against = "pin"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "p*_mx_ack*"
modes = ["func", "capture"]
output_ns = [0.0, 3.8]
against = "pin"
load_ff = 20

[[timing.port]]
name = "p*_mx_ts*"
modes = ["func"]
output_ns = [0.0, 10.0]
against = "mean"
load_ff = 20

[[timing.port]]
name = "cmd*"
modes = ["func"]
input_ns = [2.0, 13.75]
against = "mean"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "link_data*"
modes = ["func"]
output_ns = [-1.0, 2.0]           # valid 2.0 ns before to 1.0 ns after the forwarded edge
against = "pin"
load_ff = 20

[[timing.port]]
name = "link_check*"
modes = ["func"]
output_ns = [-1.0, 2.0]
against = "pin"
load_ff = 20

[[timing.port]]
name = "link_frame"
modes = ["func"]
output_ns = [-1.0, 2.0]
against = "pin"
load_ff = 20

[limits]
ir_drop_pct = 1.5                 # half of the 3% per rail; each partition has the other half

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_link_words_per_1000_cycles"
min = 495

[[goal]]
figure = "die_area_um2"           # four partitions, three 39.84 um channels, partitions at most 298 rows: 5962.08 x 2048.76 um
max = 12230000
