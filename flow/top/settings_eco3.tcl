# eoc_top settings of release 1.3, over the release's

# routing
# Routed wires are extracted as sign-off extracts them: the kit's cut
# resistance and rules, capacitance scaled for each corner.
set kit_cut_resistance 1
