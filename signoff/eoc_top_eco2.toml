include = ["signoff/eoc_top.limits.toml", "signoff/eoc_top.common.toml", "signoff/eoc_top.modes.toml"]
design = "build/eco2/design.json"

# Release 1.2: release 1.1's top, unchanged in function, laid again into its
# routed database over the partition's ECO 2 views
[files]
synth = "build/eco2/synth/eoc_top/synth.v"
def = "build/eco2/eoc_top/final.def"
gds = "build/eco2/eoc_top/final.gds"

[[macro]]
name = "eoc_partition"
lef = "build/eco2/eoc_partition/views/eoc_partition.lef"
gds = "build/eco2/eoc_partition/final.gds"
lib = { slow = "build/eco2/eoc_partition/views/eoc_partition_slow.lib", typical = "build/eco2/eoc_partition/views/eoc_partition_typ.lib", fast = "build/eco2/eoc_partition/views/eoc_partition_fast.lib" }
model = ["build/eco2/src/rtl/eoc_partition.sv"]
report = "build/signoff/eoc_partition_eco2/report.json"

[frozen]
start = "build/eco1/eoc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block's abstract and its pins at the chip stay those of release 1.1"

# Targets of the ECO, not yet set from the patch's layout: release 1.2's
# partition does not close yet, so its top was not laid out again. The
# top's RTL does not change, so its cells change only where repair answers
# the partition's new views. They must be set from sign-off's own frozen
# count before its sign-off run.
[[goal]]
figure = "cells_added"
max = 5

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
max = 15
