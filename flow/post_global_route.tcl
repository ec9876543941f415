# ---------------------------------------------------------------------------
# post_global_route.tcl : antenna repair with margin before routing
# ---------------------------------------------------------------------------
# The margin covers what the router's detours add to a net's metal after
# global routing, so that the detailed route needs no further round.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
