# eoc_partition settings of the 140 MHz grade, over the release's

# floorplan
# Release 1.1 has 282 rows in its core, in which the grade's cells came out
# at 53.09%, outside the 51% to 53% window. The grade takes the rows that
# the 52% target gives (286 for its first netlist), up to its cap of 298 rows
# (1460.64 x 1134.00 um with the margins).
set outline_rows {282 298}

# routing
# Routed wires are extracted as sign-off extracts them: the kit's cut
# resistance and rules, capacitance scaled for each corner.
set kit_cut_resistance 1
