include = ["signoff/eoc_partition.limits.toml", "signoff/eoc_partition.common.toml", "signoff/eoc_partition.modes.toml"]
design = "build/eco2/designs/eoc_partition.json"

# Release 1.2: ECO 2 in the trigger matcher, patched in eco/ and laid into
# release 1.1's routed database, after area recovery on paths with slack
[files]
synth = "build/eco2/synth/eoc_partition/synth.v"
def = "build/eco2/eoc_partition/final.def"
gds = "build/eco2/eoc_partition/final.gds"

[frozen]
start = "build/eco1/eoc_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the partition's abstract and its place at the top stay those of release 1.1"

# Targets of the ECO, not yet set from the patch's layout: release 1.2's
# ECO stage ends over the utilization window (runs/eco2.rst), so sign-off
# has not counted it. They must be set from sign-off's own frozen count
# before its sign-off run.
[[goal]]
figure = "cells_added"
max = 170

[[goal]]
figure = "cells_removed"
max = 125

[[goal]]
figure = "cells_resized"
max = 760

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2150
