# router bounds of the top, read by the route and ECO stages after the config
# With the memory columns' pins in gaps of their own, the router still left
# 4,931 violations after its second iteration on a top placed at a density
# of 0.55, falling about 15% an iteration, and a full run would take hours.
# At 0.30 and with the ring read select of eight memories, twelve iterations
# left 52 violations after the route stage and 131 after the ECO, all in the
# gap east of the second memory column (x 50 to 57 um, y 80 to 100 um), where
# the read data multiplexers meet the memory pins, and still falling by a
# fifth to a third an iteration. The router stops as soon as it reaches none,
# so the bound only ends a run that does not converge; what it leaves is
# listed in sign-off.
set route_iterations 30
