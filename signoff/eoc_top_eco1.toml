include = ["signoff/eoc_top.limits.toml", "signoff/eoc_top.common.toml", "signoff/eoc_top.modes.toml"]
design = "build/eco1/design.json"

# ECO 1 on release 1.0: the reset value of AGE_LIMIT, laid into the routed
# 1.0 database, over the partition's ECO 1 views
[files]
synth = "build/eco1/synth/eoc_top/synth.v"
def = "build/eco1/eoc_top/final.def"
gds = "build/eco1/eoc_top/final.gds"

[[macro]]
name = "eoc_partition"
lef = "build/eco1/eoc_partition/views/eoc_partition.lef"
gds = "build/eco1/eoc_partition/final.gds"
lib = { slow = "build/eco1/eoc_partition/views/eoc_partition_slow.lib", typical = "build/eco1/eoc_partition/views/eoc_partition_typ.lib", fast = "build/eco1/eoc_partition/views/eoc_partition_fast.lib" }
model = ["build/eco1/src/rtl/eoc_partition.sv"]
report = "build/signoff/eoc_partition_eco1/report.json"

[frozen]
start = "build/eoc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block's abstract and its pins at the chip stay those of release 1.0"

# Targets of the ECO, set before its sign-off run from the ECO stage's own
# count: no release cell moves, and little more than the patch is added.
# Sign-off counts every net whose wires differ, and the router moves some of
# its neighbours' wires too, so its count of rerouted nets runs above the
# stage's own.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
