include = ["signoff/eoc_top_g140.limits.toml", "signoff/eoc_top.common.toml"]
design = "build/g140_eco2/design.json"

# Release 2.1: release 2.0's top, unchanged in function, laid again into its
# routed database over the partition's ECO 2 views
[files]
synth = "build/g140_eco2/synth/eoc_top/synth.v"
def = "build/g140_eco2/eoc_top/final.def"
gds = "build/g140_eco2/eoc_top/final.gds"

[frozen]
start = "build/g140/eoc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block's abstract and its pins at the chip stay those of release 2.0"

# Modes. Shift and capture run on the 50 ns scan clock, as in release 2.0.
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
lef = "build/g140_eco2/eoc_partition/views/eoc_partition.lef"
gds = "build/g140_eco2/eoc_partition/final.gds"
lib = { slow = "build/g140_eco2/eoc_partition/views/eoc_partition_slow.lib", typical = "build/g140_eco2/eoc_partition/views/eoc_partition_typ.lib", fast = "build/g140_eco2/eoc_partition/views/eoc_partition_fast.lib" }
model = ["build/g140_eco2/src/rtl/eoc_partition.sv"]
report = "build/signoff/eoc_partition_g140_eco2/report.json"

# Regression runs of the matcher's release rules (review items E6 and E7 of
# ECO 1) and of two mutants that the locked bench misses at 7.142 ns. Sign-off
# runs them under coverage and mutants.
[[extra_bench]]
top = "eoc_regress_tb"
timescale = "1ns/1ps"
files = ["build/g140_eco2/src/model/eoc_model.sv", "build/g140_eco2/src/tb/eoc_stimulus.sv", "build/g140_eco2/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_regress_tb.sv"]
plusargs = ["+test=wrap", "+test=lead", "+test=phases", "+test=pairs"]

# The scan's rate with both buffers sharing the hit port, which catches a
# hold on every rewind that the other benches miss
[[extra_bench]]
top = "eoc_scan_rate_tb"
timescale = "1ns/1ps"
files = ["build/g140_eco2/src/model/eoc_model.sv", "build/g140_eco2/src/tb/eoc_stimulus.sv", "build/g140_eco2/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_scan_rate_tb.sv"]
plusargs = ["+test=shared_port"]

# Targets of the ECO: sign-off's own count of the laid-out top over the
# patched partition (frozen check, run on its own before the sign-off run),
# with a little in hand. The top's RTL does not change, and its 26 added
# cells are buffers of the ECO's repair over the partition's new views.
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50
