# The setup repair's price of area against period, stored in the design
# (set_opt_config -area_per_period: the percent of area that 1% of the
# period is worth). At the tool's default of 1.2 the repair of an ECO on a
# routed block stops with the few new paths still missed (RSZ-9933, "further
# steps gained less than they cost").

proc set_repair_price {percent} {
  set_opt_config -area_per_period $percent
  report_opt_config
}
