# eoc_top settings of the 140 MHz grade, over the release's

# floorplan
# Release 1.1's top is 914.76 um taller than its partitions. A grade whose
# partitions grow keeps that height over them.
set height_over_partition 914.76

# routing
# Routed wires are extracted as sign-off extracts them: the kit's cut
# resistance and rules, capacitance scaled for each corner.
set kit_cut_resistance 1
