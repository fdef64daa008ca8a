# router bounds of the top, read by the route and ECO stages after the config
# With the memory columns' pins in gaps of their own, the router still left
# 4,931 violations after its second iteration on a top placed at a density
# of 0.55, falling about 15% an iteration, and a full run would take hours.
# This first pass bounds the detailed router, writes the route with what it
# leaves, and lists those violations in sign-off.
set route_iterations 12
