# ---------------------------------------------------------------------------
# check_session.tcl : one corner of a saved layout, clocks propagated
# ---------------------------------------------------------------------------
# Each session loads one corner only: with several corners in one session
# the clock latencies mix them.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DATABASE)

set ::clock_tree_built 1
read_sdc $::env(SDC)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A given SPEF wins, a routed layout is extracted with the kit's rules for
# the corner (max RC at ss, min RC at ff, as sign-off does), and a placed
# one is estimated.
set corner $::env(CORNER)
set out    $::env(OUT)
file mkdir $out

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "read from [file tail $::env(SPEF)]"
} elseif {[design_is_routed]} {
    # The kit's nominal cut resistances (ohm a cut), which sign-off and the
    # ECO stage's extraction set for every corner in place of the
    # platform's (run 36's core tree at ss: 0.011 ns more insertion with
    # them).
    set tech [ord::get_db_tech]
    dict for {layer ohms} {mcon 9.30 via 4.50 via2 3.41 via3 3.41 via4 0.38} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/$corner.spef
    read_spef $out/$corner.spef
    file delete $out/$corner.spef
    set parasitics extracted
} else {
    source $::env(FLOW_DIR)/layer_rc.tcl
    estimate_parasitics -placement
    set parasitics estimated
}
puts "parasitics: $parasitics"

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
# Rows of key, value and limit ("-" for a figure that is only shown). The
# file is written whole at the end, so a session that stops leaves none.
set figures {}

proc figure {key value {limit -}} {
    lappend ::figures [list $key $value $limit]
}

proc write_figures {path} {
    set handle [open $path.new w]
    foreach row $::figures {
        puts $handle [join $row "\t"]
    }
    close $handle
    file rename -force $path.new $path
}
