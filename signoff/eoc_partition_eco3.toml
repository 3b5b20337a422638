include = ["signoff/eoc_partition.limits.toml", "signoff/eoc_partition.common.toml", "signoff/eoc_partition.modes.toml"]
design = "build/eco3/designs/eoc_partition.json"

# Release 1.3: release 1.2's function with ECO 3, laid out afresh from its
# own synthesis at 8.474 ns
[files]
synth = "build/eco3/synth/eoc_partition/synth.v"
def = "build/eco3/eoc_partition/final.def"
gds = "build/eco3/eoc_partition/final.gds"

# Regression runs of the matcher's release rules (review items E6 and E7 of
# ECO 1) and of two mutants that the locked bench misses at 7.142 ns, with
# the rest of the top around the partition. Sign-off runs them under
# coverage and mutants.
[[extra_bench]]
top = "eoc_regress_tb"
timescale = "1ns/1ps"
files = ["build/eco3/src/rtl/eoc_sync.sv", "build/eco3/src/rtl/eoc_reset_sync.sv", "build/eco3/src/rtl/eoc_clock_mux.sv", "build/eco3/src/rtl/eoc_clock_root.sv", "build/eco3/src/rtl/eoc_command_decoder.sv", "build/eco3/src/rtl/eoc_crossing_counter.sv", "build/eco3/src/rtl/eoc_crossing_sync.sv", "build/eco3/src/rtl/eoc_config.sv", "build/eco3/src/rtl/eoc_frame_builder.sv", "build/eco3/src/rtl/eoc_derandomizer.sv", "build/eco3/src/rtl/eoc_secded_encoder.sv", "build/eco3/src/rtl/eoc_link_tx.sv", "build/eco3/src/rtl/eoc_top.sv", "build/eco3/src/model/eoc_model.sv", "build/eco3/src/tb/eoc_stimulus.sv", "build/eco3/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_regress_tb.sv"]
plusargs = ["+test=wrap", "+test=lead", "+test=phases", "+test=pairs"]

# The scan's rate with both buffers sharing the hit port, which catches a
# hold on every rewind that the other benches miss
[[extra_bench]]
top = "eoc_scan_rate_tb"
timescale = "1ns/1ps"
files = ["build/eco3/src/rtl/eoc_sync.sv", "build/eco3/src/rtl/eoc_reset_sync.sv", "build/eco3/src/rtl/eoc_clock_mux.sv", "build/eco3/src/rtl/eoc_clock_root.sv", "build/eco3/src/rtl/eoc_command_decoder.sv", "build/eco3/src/rtl/eoc_crossing_counter.sv", "build/eco3/src/rtl/eoc_crossing_sync.sv", "build/eco3/src/rtl/eoc_config.sv", "build/eco3/src/rtl/eoc_frame_builder.sv", "build/eco3/src/rtl/eoc_derandomizer.sv", "build/eco3/src/rtl/eoc_secded_encoder.sv", "build/eco3/src/rtl/eoc_link_tx.sv", "build/eco3/src/rtl/eoc_top.sv", "build/eco3/src/model/eoc_model.sv", "build/eco3/src/tb/eoc_stimulus.sv", "build/eco3/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_scan_rate_tb.sv"]
plusargs = ["+test=shared_port"]

# A lone trigger after a buffer fill sends every hit captured in its window,
# which catches an inverted expiry of the merge's wait
[[extra_bench]]
top = "eoc_fault_tb"
timescale = "1ns/1ps"
files = ["build/eco3/src/rtl/eoc_sync.sv", "build/eco3/src/rtl/eoc_reset_sync.sv", "build/eco3/src/rtl/eoc_clock_mux.sv", "build/eco3/src/rtl/eoc_clock_root.sv", "build/eco3/src/rtl/eoc_command_decoder.sv", "build/eco3/src/rtl/eoc_crossing_counter.sv", "build/eco3/src/rtl/eoc_crossing_sync.sv", "build/eco3/src/rtl/eoc_config.sv", "build/eco3/src/rtl/eoc_frame_builder.sv", "build/eco3/src/rtl/eoc_derandomizer.sv", "build/eco3/src/rtl/eoc_secded_encoder.sv", "build/eco3/src/rtl/eoc_link_tx.sv", "build/eco3/src/rtl/eoc_top.sv", "build/eco3/src/model/eoc_model.sv", "build/eco3/src/tb/eoc_stimulus.sv", "build/eco3/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_fault_tb.sv"]
plusargs = ["+test=lone_after_fill"]

# Span, restore, stop pointer, lost count and held release of the matcher, which catch mutants that the other benches miss
[[extra_bench]]
top = "eoc_pointer_tb"
timescale = "1ns/1ps"
files = ["build/eco3/src/rtl/eoc_sync.sv", "build/eco3/src/rtl/eoc_reset_sync.sv", "build/eco3/src/rtl/eoc_clock_mux.sv", "build/eco3/src/rtl/eoc_clock_root.sv", "build/eco3/src/rtl/eoc_command_decoder.sv", "build/eco3/src/rtl/eoc_crossing_counter.sv", "build/eco3/src/rtl/eoc_crossing_sync.sv", "build/eco3/src/rtl/eoc_config.sv", "build/eco3/src/rtl/eoc_frame_builder.sv", "build/eco3/src/rtl/eoc_derandomizer.sv", "build/eco3/src/rtl/eoc_secded_encoder.sv", "build/eco3/src/rtl/eoc_link_tx.sv", "build/eco3/src/rtl/eoc_top.sv", "build/eco3/src/model/eoc_model.sv", "build/eco3/src/tb/eoc_stimulus.sv", "build/eco3/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_pointer_tb.sv"]
plusargs = ["+test=overlap_span", "+test=restore_raise", "+test=lost_share", "+test=clear_in_start", "+test=held_release"]

# A trigger with unchanged settings after a restore, which catches a restore
# that moves the release pointer forward, and a trigger that shares an ended
# window after a raise of LATENCY, which catches a record that is not the
# ended window that ends latest
[[extra_bench]]
top = "eoc_clear_tb"
timescale = "1ns/1ps"
files = ["build/eco3/src/rtl/eoc_sync.sv", "build/eco3/src/rtl/eoc_reset_sync.sv", "build/eco3/src/rtl/eoc_clock_mux.sv", "build/eco3/src/rtl/eoc_clock_root.sv", "build/eco3/src/rtl/eoc_command_decoder.sv", "build/eco3/src/rtl/eoc_crossing_counter.sv", "build/eco3/src/rtl/eoc_crossing_sync.sv", "build/eco3/src/rtl/eoc_config.sv", "build/eco3/src/rtl/eoc_frame_builder.sv", "build/eco3/src/rtl/eoc_derandomizer.sv", "build/eco3/src/rtl/eoc_secded_encoder.sv", "build/eco3/src/rtl/eoc_link_tx.sv", "build/eco3/src/rtl/eoc_top.sv", "build/eco3/src/model/eoc_model.sv", "build/eco3/src/tb/eoc_stimulus.sv", "build/eco3/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_clear_tb.sv"]
plusargs = ["+test=latency_raise_later", "+test=latency_raise_shared"]

# Stamps compared with their ninth bit after a long wait in the matrix, the record of the ended
# window that ends latest after WINDOW is lowered, and two overlapping triggers after 540 crossings
# without one, which catches a head that reads the lap note of another queue entry
[[extra_bench]]
top = "eoc_match_tb"
timescale = "1ns/1ps"
files = ["build/eco3/src/rtl/eoc_sync.sv", "build/eco3/src/rtl/eoc_reset_sync.sv", "build/eco3/src/rtl/eoc_clock_mux.sv", "build/eco3/src/rtl/eoc_clock_root.sv", "build/eco3/src/rtl/eoc_command_decoder.sv", "build/eco3/src/rtl/eoc_crossing_counter.sv", "build/eco3/src/rtl/eoc_crossing_sync.sv", "build/eco3/src/rtl/eoc_config.sv", "build/eco3/src/rtl/eoc_frame_builder.sv", "build/eco3/src/rtl/eoc_derandomizer.sv", "build/eco3/src/rtl/eoc_secded_encoder.sv", "build/eco3/src/rtl/eoc_link_tx.sv", "build/eco3/src/rtl/eoc_top.sv", "build/eco3/src/model/eoc_model.sv", "build/eco3/src/tb/eoc_stimulus.sv", "build/eco3/src/tb/eoc_matrix_model.sv", "tests/bench/eoc_match_tb.sv"]
plusargs = ["+test=alias_burst", "+test=k2_window_lower", "+test=overlap_after_quiet"]
