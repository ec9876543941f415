# ---------------------------------------------------------------------------
# handoff_sdc.tcl : each SDC command of a mode as the layout resolves it
# ---------------------------------------------------------------------------
# The three corners are loaded together, so that each port's reference pin
# is the register nearest the mean clock arrival at every corner.
set corners {slow fast typical}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(DATABASE)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# ---------------------------------------------------------------------------
# Recorder
# ---------------------------------------------------------------------------
namespace eval ::handoff {
    variable line 0
    variable calls {}
    variable commands {
        create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_case_analysis set_timing_derate set_max_transition
        set_max_capacitance set_max_fanout set_driving_cell set_input_transition set_load set_input_delay
        set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    }
    variable queries {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks}

    proc at {number} { variable line $number }

    # An argument that holds only timer objects is written as a query of
    # their names. Library cells keep only their cell name, since the
    # integrator's libraries have other names.
    proc word {argument} {
        variable queries
        set kinds {}
        foreach item $argument {
            if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} { return [plain $argument] }
            lappend kinds $kind
        }
        set kinds [lsort -unique $kinds]
        if {[llength $kinds] != 1} { return [plain $argument] }
        if {$kinds eq "LibertyCell"} {
            set names [lsort -unique [lmap item $argument { lindex [split [get_full_name $item] /] end }]]
            return "\[get_lib_cells {[join [lmap name $names { string cat */ $name }]]}\]"
        }
        if {![dict exists $queries $kinds]} { error "handoff_sdc: no query for $kinds objects" }
        set names [lmap item $argument { get_full_name $item }]
        return "\[[dict get $queries $kinds] {[join $names]}\]"
    }

    proc plain {argument} {
        if {$argument eq [current_design]} { return {[current_design]} }
        if {[regexp {^[-\w.:/*]+$} $argument]} { return $argument }
        return [list $argument]
    }

    proc record {command real args} {
        variable calls
        variable line
        if {[info level] == 1} {
            lappend calls [list $line [join [concat $command [lmap argument $args { word $argument }]]]]
        }
        uplevel 1 [list $real {*}$args]
    }
}

foreach command $::handoff::commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::handoff::real_$command
    proc ::$command {args} [format {tailcall ::handoff::record %s ::handoff::real_%s {*}$args} $command $command]
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Every line that starts one of the recorded commands first notes its line
# number, so that the writer can put the source's comments above each call.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set marked {}
set number 0
set continued 0
foreach text $lines {
    incr number
    set first [lindex [regexp -inline {^\s*(\w+)} $text] 1]
    if {!$continued && $first in $::handoff::commands} {
        regsub {^(\s*)} $text "\\1::handoff::at $number; " text
    }
    set continued [regexp {\\$} $text]
    lappend marked $text
}
set instrumented $::env(CALLS).sdc
set handle [open $instrumented w]
puts $handle [join $marked \n]
close $handle

set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
uplevel #0 [list source $instrumented]
file delete $instrumented

# ---------------------------------------------------------------------------
# Calls
# ---------------------------------------------------------------------------
set handle [open $::env(CALLS).new w]
foreach call $::handoff::calls {
    puts $handle [join $call \t]
}
close $handle
file rename -force $::env(CALLS).new $::env(CALLS)
puts "handoff_sdc: [llength $::handoff::calls] commands of [file tail $::env(SDC)]"
