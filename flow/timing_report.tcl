# ---------------------------------------------------------------------------
# timing_report.tcl : setup and hold of a saved stage, both corners
# ---------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

read_db $::env(DATABASE)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/layer_rc.tcl
estimate_parasitics -placement

set out $::env(OUT)

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
# Setup is worst at the slow corner and hold at the fast one.
report_worst_slack -max -digits 3 >  $out/figures.txt
report_tns         -max -digits 3 >> $out/figures.txt
report_worst_slack -min -digits 3 >> $out/figures.txt
report_tns         -min -digits 3 >> $out/figures.txt

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------
report_checks -scenes slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $out/setup_slow.txt
report_checks -scenes slow -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 3 > $out/setup_slow_ends.txt
report_checks -scenes fast -path_delay min -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $out/hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
