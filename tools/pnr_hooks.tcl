# Procedures that hold settings of laypnr's own, beyond OpenROAD's
# commands, for the layout scripts that need them. Another tool would
# define these procedures with its own means, or as no-ops.

# Let timing repair spend up to RATIO times a gain's share of the period
# in area (laypnr's set_opt_config -area_per_period; its default stops
# where 1% of the period costs about 3% of area)
proc repair_area_per_period {ratio} {
  set_opt_config -area_per_period $ratio
}
