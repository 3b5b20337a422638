# ECO settings by stage

# cones
set eco_prefix eco1
set tie_cells {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}}
# A net with more pins than this pulls a new cell toward its driver alone,
# so that resets and enables do not drag cells to the middle of the block.
set anchor_pins 16
set place_rounds 40

# clock tree
set fanout_limit 8
# Load of a new clock leaf in pF: its registers' clock pins and the wire,
# counted as leaf_wire_cap for each um of the registers' span, since routed
# leaves carried 0.18 to 0.27 fF for each um of span. The release's fullest
# leaves, about 30 fF, reach 131 ps of clock slew at the typical corner.
set leaf_load 0.030
set leaf_wire_cap 0.00025

# place and route
set route_tries 3
set antenna_rounds 3
set diode sg13g2_antennanp

# repair
# The ECO's timing on sign-off's parasitics read within about 20 ps of
# sign-off's own on the release, so setup keeps a little in hand too.
set setup_margin 0.05
set hold_margin 0.1
set repair_rounds 3
set eco_modes {func shift capture}
# Area recovery takes a smaller cell only on a path that keeps resize_slack
# ns of setup slack, and stops 0.005 points under the utilization window's
# top.
set resize_slack 0.3
set utilization_margin 0.00005

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
