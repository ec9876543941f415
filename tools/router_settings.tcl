# ---------------------------------------------------------------------------
# router_settings.tcl : laypnr's own placement and repair settings
# ---------------------------------------------------------------------------
# Timing-driven placement and the setup repairs give slack beyond their
# target to area. On release 1.4's netlist the routed layout then covered
# 56.68% of the L, against 56.86% for run 60's flow stages (run 62).
set_opt_config -spend_slack 1
