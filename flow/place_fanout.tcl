# Fanout limit for the repair in global placement
# The timing-driven placer removes the synthesis buffer trees, and its repair
# builds them again on placement estimates. Without a limit it hung 120 loads
# of stale_all on one BUFx10, which the estimates put at 107 ps at FF and
# sign-off, once routed, at 331.8 ps against Liberty's 320 ps. The value is
# derived in the specification (Closure plan, High-fanout nets). The limit
# holds only in this session, since the later stages read the floorplan's SDC.
set_max_fanout 48 [current_design]
