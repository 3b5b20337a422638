include = ["signoff/eoc_partition.limits.toml", "signoff/eoc_partition.common.toml", "signoff/eoc_partition.modes.toml"]
design = "build/eco1/designs/eoc_partition.json"

# ECO 1 on release 1.0: the trigger matcher's scan and the latency buffers'
# write crossings, patched in eco/ and laid into the routed 1.0 database
[files]
synth = "build/eco1/synth/eoc_partition/synth.v"
def = "build/eco1/eoc_partition/final.def"
gds = "build/eco1/eoc_partition/final.gds"

[frozen]
start = "build/eoc_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the partition's abstract and its place at the top stay those of release 1.0"

# Targets of the ECO, set before its sign-off run from the ECO stage's own
# count: no release cell moves, and little more than the patch is added.
# Sign-off counts every net whose wires differ, and the router moves some of
# its neighbours' wires too, so its count of rerouted nets runs about 45%
# above the stage's own.
[[goal]]
figure = "cells_added"
max = 1850

[[goal]]
figure = "cells_removed"
max = 1100

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4500
