# ---------------------------------------------------------------------------
# eco_figures.tcl : timing, limits and area of the layout after the ECO
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/eco_session.tcl

timing_figures "after, extracted"
electrical_figures "after, extracted"
area_figures after [ord::get_db_block]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/limits.txt
foreach scene $scenes {
    report_checks -scenes $scene -path_delay min_max -group_path_count 20 -endpoint_path_count 1 \
        -slack_max 0 -digits 3 > $::env(OUT)/$scene.txt
}
