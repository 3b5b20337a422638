include = ["signoff/eoc_top_g140.limits.toml", "signoff/eoc_top.common.toml"]
design = "build/g140_eco3/design.json"

# Release 2.2: ECO 3 on release 2.1's function, laid out afresh at 7.142 ns
# over release 2.2's partition
[files]
synth = "build/g140_eco3/synth/eoc_top/synth.v"
def = "build/g140_eco3/eoc_top/final.def"
gds = "build/g140_eco3/eoc_top/final.gds"

# Modes. Shift and capture run on the 50 ns scan clock.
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
lef = "build/g140_eco3/eoc_partition/views/eoc_partition.lef"
gds = "build/g140_eco3/eoc_partition/final.gds"
lib = { slow = "build/g140_eco3/eoc_partition/views/eoc_partition_slow.lib", typical = "build/g140_eco3/eoc_partition/views/eoc_partition_typ.lib", fast = "build/g140_eco3/eoc_partition/views/eoc_partition_fast.lib" }
model = ["build/g140_eco3/src/rtl/eoc_partition.sv"]
report = "build/signoff/eoc_partition_g140_eco3/report.json"

# Regression runs of the matcher's release rules (review items E6 and E7 of
# ECO 1) and of two mutants that the locked bench misses at 7.142 ns. Sign-off
# runs them under coverage and mutants.
[[extra_bench]]
top = "eoc_regress_tb"
timescale = "1ns/1ps"
files = ["build/g140_eco3/src/model/eoc_model.sv", "build/g140_eco3/src/tb/eoc_stimulus.sv", "build/g140_eco3/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_regress_tb.sv"]
plusargs = ["+test=wrap", "+test=lead", "+test=phases", "+test=pairs"]

# The scan's rate with both buffers sharing the hit port, which catches a
# hold on every rewind that the other benches miss
[[extra_bench]]
top = "eoc_scan_rate_tb"
timescale = "1ns/1ps"
files = ["build/g140_eco3/src/model/eoc_model.sv", "build/g140_eco3/src/tb/eoc_stimulus.sv", "build/g140_eco3/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_scan_rate_tb.sv"]
plusargs = ["+test=shared_port"]

# A lone trigger after a buffer fill sends every hit captured in its window,
# which catches an inverted expiry of the merge's wait
[[extra_bench]]
top = "eoc_fault_tb"
timescale = "1ns/1ps"
files = ["build/g140_eco3/src/model/eoc_model.sv", "build/g140_eco3/src/tb/eoc_stimulus.sv", "build/g140_eco3/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_fault_tb.sv"]
plusargs = ["+test=lone_after_fill"]

# Span, restore, stop pointer, lost count and held release of the matcher, which catch mutants that the other benches miss
[[extra_bench]]
top = "eoc_pointer_tb"
timescale = "1ns/1ps"
files = ["build/g140_eco3/src/model/eoc_model.sv", "build/g140_eco3/src/tb/eoc_stimulus.sv", "build/g140_eco3/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_pointer_tb.sv"]
plusargs = ["+test=overlap_span", "+test=restore_raise", "+test=lost_share", "+test=clear_in_start", "+test=held_release"]

# A trigger with unchanged settings after a restore, which catches a restore
# that moves the release pointer forward, and a trigger that shares an ended
# window after a raise of LATENCY, which catches a record that is not the
# ended window that ends latest
[[extra_bench]]
top = "eoc_clear_tb"
timescale = "1ns/1ps"
files = ["build/g140_eco3/src/model/eoc_model.sv", "build/g140_eco3/src/tb/eoc_stimulus.sv", "build/g140_eco3/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_clear_tb.sv"]
plusargs = ["+test=latency_raise_later", "+test=latency_raise_shared"]
