# ---------------------------------------------------------------------------
# eco_session.tcl : routed layout timed in both modes at three corners
# ---------------------------------------------------------------------------
# Each corner's Liberty and SPEF go into one scene for each mode, so that
# the repairs see all six at once.
set library_files [dict create \
    ss $::env(SLOW_LIB_FILES) \
    ff $::env(FAST_LIB_FILES) \
    tt $::env(TYPICAL_LIB_FILES)]
set corner_names {ss ss_100C_1v60 ff ff_n40C_1v95 tt tt_025C_1v80}
set modes {
    func   constraints/waxwing_func.sdc
    shift  constraints/waxwing_shift.sdc
}

foreach lib [lsort -unique [concat {*}[dict values $library_files]]] {
    read_liberty $lib
}
read_db $::env(DATABASE)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
dict for {corner files} $library_files {
    read_spef -name $corner $::env(SPEF_DIR)/$corner.spef
}

# ---------------------------------------------------------------------------
# Modes and scenes
# ---------------------------------------------------------------------------
foreach {mode sdc} $modes {
    set_mode $mode
}
set scenes {}
foreach {mode sdc} $modes {
    dict for {corner files} $library_files {
        define_scene ${mode}_$corner -mode $mode -liberty $files -spef $corner
        lappend scenes ${mode}_$corner
    }
}

# The port budgets of both SDCs count from the built trees.
set ::clock_tree_built 1
foreach {mode sdc} $modes {
    set_mode $mode
    read_sdc $::env(PROJECT_ROOT)/$sdc
}
set_mode func

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
proc violations {scene side} {
    llength [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 \
                 -group_path_count 1000000 -endpoint_path_count 1]
}

proc timing_figures {label} {
    puts "$label: worst slack (ns) and failing endpoints"
    puts [format "  %-10s %8s %6s %8s %6s  %s" scene setup ends hold ends "worst setup end"]
    foreach scene $::scenes {
        set handle [sta::find_scene $scene]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $handle max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_scene $handle min]]
        set worst [find_timing_paths -scenes $scene -path_delay max -sort_by_slack]
        puts [format "  %-10s %8.3f %6d %8.3f %6d  %s" $scene $setup [violations $scene max] \
                  $hold [violations $scene min] [get_full_name [[lindex $worst 0] pin]]]
    }
}

proc electrical_figures {label} {
    puts "$label: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
          fanout [sta::max_fanout_violation_count] pins over their limits"
}

# Cell area by class. Buffers and inverters fed by scan_en or scan_mode
# through buffers alone are their trees; a cell that drives a clock net is
# the clock's.
proc buffer_master {master} {
    regexp {__(buf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal|dlyb)[a-z0-9]*_[0-9]+$} [$master getName]
}

proc scan_control_tree {block} {
    set tree [dict create]
    set queue [list [[$block findBTerm scan_en] getNet] [[$block findBTerm scan_mode] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![buffer_master [$inst getMaster]]} continue
            if {[dict exists $tree [$inst getName]]} continue
            dict set tree [$inst getName] 1
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend queue [$pin getNet]
                }
            }
        }
    }
    return $tree
}

proc cell_class {inst scan_tree} {
    set master [$inst getMaster]
    switch [$master getType] {
        CORE_SPACER  { return fill }
        CORE_WELLTAP { return taps }
        BLOCK        { return macros }
    }
    set name [$inst getName]
    if {[dict exists $scan_tree $name]} { return scan_control }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return clock
        }
    }
    if {[string match hold* $name] || [regexp {__dly} [$master getName]]} { return hold }
    if {[buffer_master $master] && ![string match _* $name]} { return repair_buffers }
    return logic
}

proc area_figures {label block} {
    set scan_tree [scan_control_tree $block]
    set to_um2 [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
    set classes {logic repair_buffers hold clock scan_control macros taps fill}
    foreach class $classes {
        dict set count $class 0
        dict set area $class 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set class [cell_class $inst $scan_tree]
        dict incr count $class
        dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] * $to_um2}]
    }
    puts "$label: cell area by class"
    puts [format "  %-15s %8s %12s" class cells um2]
    foreach class $classes {
        puts [format "  %-15s %8d %12.1f" $class [dict get $count $class] [dict get $area $class]]
    }
}
