# ---------------------------------------------------------------------------
# clock_trial.tcl : a clock tree built on a placed database, for comparison
# ---------------------------------------------------------------------------
# Reads DATABASE, optionally places the core clock trunk of clock_trunk.tcl
# (TRUNK = 1), builds the trees with the flow's cell list or the builder's
# own choice (BUF_LIST empty) and the builder's further options in
# CTS_OPTIONS, and prints each clock's latency at the slow corner with
# placement parasitics.
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/layer_rc.tcl

if {$::env(TRUNK)} {
    source $::env(FLOW_DIR)/clock_trunk.tcl
}

set arguments [list -repair_clock_nets]
if {$::env(BUF_LIST) ne ""} {
    lappend arguments -buf_list $::env(BUF_LIST)
}
if {[info exists ::env(CTS_OPTIONS)]} {
    lappend arguments {*}$::env(CTS_OPTIONS)
}
clock_tree_synthesis {*}$arguments

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
