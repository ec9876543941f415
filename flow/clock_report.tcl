# ---------------------------------------------------------------------------
# clock_report.tcl : insertion and skew of each clock, one corner
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] check_session.tcl]

# Insertion and skew are the tree's own at this corner. The SDC's 5% derates
# stand for on-chip variation, which the timing budget counts apart, so they
# are taken off here.
unset_timing_derate

# Clock        insertion  skew (ns)
set limits {
    core_clk   4.5        0.7
    lane_clk*  3.5        0.5
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
# The sinks of a clock are the clock pins of its flip-flops, latches and
# SRAMs. A register behind a gate counts at its own pin, with the gate's
# delay in its latency. The gates' clock inputs lie up the tree, early by
# the depth of the tree below them, so they are listed but not judged.
set gate_pins {}
foreach lib_cell [get_lib_cells */*] {
    if {![get_property $lib_cell is_clock_gate]} continue
    foreach gate [get_cells -hierarchical -quiet -filter "ref_name == [get_name $lib_cell]"] {
        lappend gate_pins {*}[get_pins -of_objects $gate -filter "is_clock == 1"]
    }
}
set latches [dict create]
foreach latch [all_registers -level_sensitive] {
    dict set latches [get_full_name $latch] 1
}

# The clock path to one sink, stage by stage from the root: each driver's
# cell, its input and output arrival, the arrival at the next stage's input
# and its fanout. An inverter's input is followed on the other edge.
proc clock_path {pin} {
    set stages {}
    set edge rise
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set instance [get_cells -of_objects $driver]
        set cell [string map {sky130_fd_sc_hd__ ""} [get_property $instance ref_name]]
        set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
        set input ""
        foreach candidate [get_pins -of_objects $instance -filter "direction == input"] {
            if {[llength [get_property $candidate clocks]] > 0} {
                set input $candidate
                break
            }
        }
        set output_arrival [get_property $driver arrival_max_$edge]
        set next_arrival [get_property $pin arrival_max_$edge]
        if {[string match *inv* $cell]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set input_arrival [expr {$input eq "" ? 0.0 : [get_property $input arrival_max_$edge]}]
        set stages [linsert $stages 0 [format "    %-12s %6.3f %6.3f %6.3f %4d  %s" \
            $cell $input_arrival $output_arrival $next_arrival $fanout [get_full_name $instance]]]
        if {$input eq ""} break
        set pin $input
    }
    return $stages
}

proc sink_kind {pin} {
    set instance [get_property $pin instance]
    set cell [get_property $instance liberty_cell]
    if {[get_property $cell is_clock_gate]} { return gate }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} { return sram }
    if {[dict exists $::latches [get_full_name $instance]]} { return latch }
    return register
}

# ---------------------------------------------------------------------------
# Latency
# ---------------------------------------------------------------------------
# A sink's latency is the late arrival (without derates) of the
# clock's rising edge at its pin, from 0 at the port. The trees do not
# invert, so an arrival of half a period or more marks an inverted or
# unclocked sink, and fails the limit.
set details [open $out/$corner.txt w]
puts $details "clock latency at $corner, parasitics $parasitics, [file tail $::env(DATABASE)]"

figure clock_tree:$corner:database [file tail $::env(DATABASE)]
figure clock_tree:$corner:parasitics [string map {" " _} $parasitics]

foreach clock [all_clocks] {
    set name [get_name $clock]
    set insertion_limit ""
    foreach {pattern insertion skew} $limits {
        if {[string match $pattern $name]} {
            set insertion_limit $insertion
            set skew_limit $skew
            break
        }
    }
    if {$insertion_limit eq ""} {
        error "clock $name has no limit"
    }

    set sinks [all_registers -clock $clock -clock_pins]
    foreach pin $gate_pins {
        foreach gate_clock [get_property $pin clocks] {
            if {[get_name $gate_clock] eq $name} {
                lappend sinks $pin
            }
        }
    }
    if {[llength $sinks] == 0} {
        error "clock $name has no sinks"
    }

    set kinds [dict create]
    set leaves {}
    foreach pin $sinks {
        set latency [get_property $pin arrival_max_rise]
        if {![string is double -strict $latency]} {
            error "no arrival of $name at [get_full_name $pin]"
        }
        set kind [sink_kind $pin]
        dict lappend kinds $kind $latency
        if {$kind ne "gate"} {
            lappend leaves [list $latency [get_full_name $pin]]
        }
    }
    if {[llength $leaves] == 0} {
        error "clock $name reaches no register"
    }
    set leaves   [lsort -real -index 0 $leaves]
    set earliest [lindex $leaves 0]
    set latest   [lindex $leaves end]
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]

    figure clock_tree:$corner:$name:sinks [llength $leaves]
    figure clock_tree:$corner:$name:earliest_ns [format %.3f [lindex $earliest 0]]
    figure clock_tree:$corner:$name:insertion_ns [format %.3f $insertion] $insertion_limit
    figure clock_tree:$corner:$name:skew_ns [format %.3f $skew] $skew_limit
    if {[dict exists $kinds gate]} {
        set gates [lsort -real [dict get $kinds gate]]
        figure clock_tree:$corner:$name:gate_inputs_ns [format %.3f-%.3f [lindex $gates 0] [lindex $gates end]]
    }

    puts $details ""
    puts $details [format "%-10s %6d sinks  insertion %.3f  skew %.3f" $name [llength $leaves] $insertion $skew]
    puts $details [format "  latest    %.3f  %s" {*}$latest]
    puts $details [format "  earliest  %.3f  %s" {*}$earliest]
    dict for {kind values} $kinds {
        set sorted [lsort -real $values]
        puts $details [format "  %-9s %6d  %.3f to %.3f" $kind [llength $values] [lindex $sorted 0] [lindex $sorted end]]
    }
    set late 0
    foreach leaf $leaves {
        if {[lindex $leaf 0] > $insertion_limit} {
            incr late
        }
    }
    puts $details [format "  after %.1f ns  %d sinks" $insertion_limit $late]

    # Paths to the latest and earliest sinks
    foreach {label leaf} [list latest $latest earliest $earliest] {
        puts $details "  path to the $label sink: cell, input, output, next input (ns), fanout, instance"
        puts $details [join [clock_path [get_pins [lindex $leaf 1]]] "\n"]
    }
}
close $details

write_figures $out/$corner.tsv
