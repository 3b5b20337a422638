# eoc_top settings of release 1.3, over the release's

# floorplan
# Release 1.1's top is 914.76 um taller than its partitions. Release 1.3's
# partitions grew with the stamp mend, and the top keeps that height over
# them.
set height_over_partition 914.76

# routing
# Routed wires are extracted as sign-off extracts them: the kit's cut
# resistance and rules, capacitance scaled for each corner.
set kit_cut_resistance 1
