# ---------------------------------------------------------------------------
# handoff_ports.tcl : the block's own port timing at one corner
# ---------------------------------------------------------------------------
# The timing model's SDC without its port delays, and each port timed from
# an edge at 0 on its clock's port, as the model's arcs count it.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# In mode shift the test clock stands in for every clock.
proc port_clock {name} {
    if {[llength [get_clocks -quiet $name]]} {
        return $name
    }
    return [get_name [lindex [all_clocks] 0]]
}

foreach lane {0 1 2 3} {
    set_input_delay 0 -clock [port_clock lane_clk$lane] [get_ports lane_data${lane}*]
}
set core_clock [port_clock core_clk]
set core_inputs [get_ports {enc_valid enc_data* pt_ready reg_req reg_write reg_addr* reg_wdata*}]
set core_outputs [get_ports {pt_valid pt_last pt_data* enc_ready reg_ack reg_rdata*}]
set_input_delay 0 -clock $core_clock $core_inputs
set_output_delay 0 -clock $core_clock $core_outputs

# The model leaves clock uncertainty to the integrator.
set_clock_uncertainty 0 [all_clocks]

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
# Inputs: the setup and hold that the registers need at the port for each
# data edge, from the worst slack of each side (period less setup slack, and
# hold slack negated). Outputs: the clock-to-output arrival of each edge,
# late and early. A port that no path leaves or reaches gets "none".
#
# The model's checks carry the block's derates, but its clock-to-output
# arcs are the delays without them, since the integrator's own cell derates
# act on those arcs. The outputs are therefore timed without derates.
set figures [open $::env(FIGURES).new w]

proc input_row {port clock} {
    if {![llength [find_timing_paths -from $port -path_delay max]]} {
        return [list input [get_full_name $port] $clock none]
    }
    set period [get_property [get_clocks $clock] period]
    set row [list input [get_full_name $port] $clock]
    foreach edge {rise fall} {
        lappend row [expr {$period - [get_property $port slack_max_$edge]}]
    }
    foreach edge {rise fall} {
        lappend row [expr {-[get_property $port slack_min_$edge]}]
    }
    return $row
}

proc arrival {port side edge} {
    with_output_to_variable text [list report_checks -path_delay $side -${edge}_to $port -format full -digits 6]
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> time]} {
        error "handoff_ports: no $side path to the $edge of [get_full_name $port]"
    }
    return $time
}

foreach lane {0 1 2 3} {
    foreach port [get_ports lane_data${lane}*] {
        puts $figures [join [input_row $port [port_clock lane_clk$lane]] \t]
    }
}
foreach port $core_inputs {
    puts $figures [join [input_row $port $core_clock] \t]
}
unset_timing_derate
foreach port $core_outputs {
    set row [list output [get_full_name $port] $core_clock]
    if {![llength [find_timing_paths -to $port -path_delay max]]} {
        lappend row none
    } else {
        foreach side {max min} {
            foreach edge {rise fall} {
                lappend row [arrival $port $side $edge]
            }
        }
    }
    puts $figures [join $row \t]
}
close $figures
file rename -force $::env(FIGURES).new $::env(FIGURES)
