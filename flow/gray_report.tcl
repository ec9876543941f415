# ---------------------------------------------------------------------------
# gray_report.tcl : Gray pointer buses into their synchronizers, one corner
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] check_session.tcl]

set spread_limit 1.5
set launch_limit 8.0
set lanes {0 1 2 3}

# ---------------------------------------------------------------------------
# Buses
# ---------------------------------------------------------------------------
# Bus           source clock  synchronizer
set buses {
    write_pointer lane_clk    u_write_pointer_sync
    read_pointer  core_clk    u_read_pointer_sync
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
# A bit's arrival is the later of its rise and fall at the first stage's D
# pin, late and with the SDC's derates, counted from the source clock's
# edge at its port, so the launching registers' clock skew is in it. The
# spread of a bus is its latest bit's arrival less its earliest bit's. The
# launch figure runs from the source edge at the launching register's clock
# pin to the D pin.
set details [open $out/$corner.txt w]
puts $details "Gray pointer buses at $corner, parasitics $parasitics, [file tail $::env(DATABASE)]"

figure gray_buses:$corner:database [file tail $::env(DATABASE)]
figure gray_buses:$corner:parasitics [string map {" " _} $parasitics]

foreach lane $lanes {
    foreach {bus source sync} $buses {
        if {$source eq "lane_clk"} {
            set source lane_clk$lane
        }
        set first_stage [get_cells u_lane_rx*${lane}*.u_rx.u_ebuf.$sync.first_stage*]
        if {[llength $first_stage] < 2} {
            error "lane $lane $bus: [llength $first_stage] first-stage registers"
        }

        puts $details ""
        puts $details "lane $lane $bus from $source"
        set arrivals {}
        set launches {}
        foreach register $first_stage {
            set d [get_pins -of_objects $register -filter "name == D"]
            set ends [find_timing_paths -to $d -path_delay max]
            if {[llength $ends] != 1} {
                error "no path to [get_full_name $d]"
            }
            set end [lindex $ends 0]
            set start_clock [get_property $end startpoint_clock]
            if {$start_clock eq "" || [get_name $start_clock] ne $source} {
                error "[get_full_name $d] is not launched by $source"
            }
            set launcher [get_property [get_property $end startpoint] instance]
            set clock_pin [get_pins -of_objects $launcher -filter "is_clock == 1"]
            if {[llength $clock_pin] != 1} {
                error "no clock pin on [get_full_name $launcher]"
            }
            set arrival [expr {max([get_property $d arrival_max_rise], [get_property $d arrival_max_fall])}]
            set launch [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
            lappend arrivals $arrival
            lappend launches $launch
            puts $details [format "  %.3f  launch %.3f  %s  from %s" $arrival $launch \
                [get_full_name $d] [get_full_name $clock_pin]]
        }
        set arrivals [lsort -real $arrivals]
        set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
        set launch [lindex [lsort -real $launches] end]

        set key gray_buses:$corner:lane$lane:$bus
        figure $key:bits [llength $first_stage]
        figure $key:spread_ns [format %.3f $spread] $spread_limit
        figure $key:launch_ns [format %.3f $launch] $launch_limit
    }
}
close $details

write_figures $out/$corner.tsv
