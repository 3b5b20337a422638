# eoc_partition settings of release 1.3, over the release's

# floorplan
# The partition may take the rows that the 52% target gives up to 284, the
# most that stays under the 1,580,000 um2 cap (1460.64 x 1081.08 um with the
# margins). The release's cells need about 295 rows at 52%, so the cap's
# rows serve while the estimate there stays under 55%, and the utilization
# check judges the routed result. The estimate's growth factor predates the
# trees of the wide nets, so it reads about 0.7 points high. The top keeps its 3:1 outline, so its
# height does not change.
set outline_rows {282 284}
set utilization_ceiling 0.55

# routing
# Routed wires are extracted as sign-off extracts them: the kit's cut
# resistance and rules, capacitance scaled for each corner.
set kit_cut_resistance 1
# The partition meets 8.474 ns with more than a nanosecond to spare, which
# the route stage gives back for area before its setup and hold repair.
set recover_power 100
