# Grayling-EOC partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                     # twice the estimate of 16,000; the size check allows 1.5 times this

[timing]
max_delay_ns = 8.0                # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "clk_ro"
modes = ["func"]
period_ns = 8.474                 # 118 MHz at the slow corner
uncertainty_ns = [0.05, 0.255]    # setup 3% of the period

[[timing.clock]]
name = "mx_clk"                   # clk_ro forwarded to the matrix
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.255]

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
name = "mx_req*"
modes = ["func", "capture"]
input_ns = [0.8, 4.2]
against = "pin"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "mx_bus*"
modes = ["func", "capture"]
input_ns = [0.8, 4.2]
against = "pin"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "mx_ack*"
modes = ["func", "capture"]
output_ns = [0.0, 3.8]
against = "pin"
load_ff = 20

[[timing.port]]
name = "mx_ts*"
modes = ["func"]
output_ns = [0.0, 10.0]
against = "mean"
load_ff = 20

[limits]
ir_drop_pct = 1.5                 # half of the 3% per rail; the top has the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_partition_hits_per_1000_cycles"
min = 1980

[[goal]]
figure = "bench_column_hits_per_1000_cycles"
min = 248

[[goal]]
figure = "die_area_um2"           # 1460.64 um wide, at most 298 rows as in the grade, for ECO 3's cells at 52%: 1460.64 x 1134.00 um
max = 1660000
