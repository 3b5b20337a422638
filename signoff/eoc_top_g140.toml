include = ["signoff/eoc_top_g140.limits.toml", "signoff/eoc_top.common.toml"]
design = "build/g140/design.json"

# Speed grade G140: release 1.1's function with clk_ro at 140 MHz, laid out
# afresh from its own synthesis, over the grade's partition
[files]
synth = "build/g140/synth/eoc_top/synth.v"
def = "build/g140/eoc_top/final.def"
gds = "build/g140/eoc_top/final.gds"

# Modes. Shift and capture run on the 50 ns scan clock, as in release 1.1.
[[mode]]
name = "func"
sdc = ["constraints/eoc_top_g140_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eoc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eoc_top_capture.sdc"]

[[macro]]
name = "eoc_partition"
lef = "build/g140/eoc_partition/views/eoc_partition.lef"
gds = "build/g140/eoc_partition/final.gds"
lib = { slow = "build/g140/eoc_partition/views/eoc_partition_slow.lib", typical = "build/g140/eoc_partition/views/eoc_partition_typ.lib", fast = "build/g140/eoc_partition/views/eoc_partition_fast.lib" }
model = ["build/g140/src/rtl/eoc_partition.sv"]
report = "build/signoff/eoc_partition_g140/report.json"

# Regression runs of the matcher's release rules (review items E6 and E7 of
# ECO 1) and of two mutants that the locked bench misses at 7.142 ns. Sign-off
# runs them under coverage and mutants.
[[extra_bench]]
top = "eoc_regress_tb"
timescale = "1ns/1ps"
files = ["build/g140/src/model/eoc_model.sv", "build/g140/src/tb/eoc_stimulus.sv", "build/g140/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_regress_tb.sv"]
plusargs = ["+test=wrap", "+test=lead", "+test=phases", "+test=pairs"]

# The scan's rate with both buffers sharing the hit port, which catches a
# hold on every rewind that the other benches miss
[[extra_bench]]
top = "eoc_scan_rate_tb"
timescale = "1ns/1ps"
files = ["build/g140/src/model/eoc_model.sv", "build/g140/src/tb/eoc_stimulus.sv", "build/g140/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_scan_rate_tb.sv"]
plusargs = ["+test=shared_port"]
