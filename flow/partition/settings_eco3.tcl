# eoc_partition settings of release 1.3, over the release's

# floorplan
# The partition takes the rows that the 52% target gives, up to the
# specification's cap of 298 rows (1460.64 x 1134.00 um with the margins).
set outline_rows {282 298}

# routing
# Routed wires are extracted as sign-off extracts them: the kit's cut
# resistance and rules, capacitance scaled for each corner.
set kit_cut_resistance 1
# The partition meets 8.474 ns with more than a nanosecond to spare, which
# the route stage gives back for area before its setup and hold repair.
set recover_power 100
