# ---------------------------------------------------------------------------
# handoff_slack.tcl : slack of the netlist under a stand-alone SDC
# ---------------------------------------------------------------------------
# A fresh session, as the integrator's would be: netlist, one corner's
# libraries and parasitics, and the SDC as written.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set figures [open $::env(FIGURES).new w]

proc worst {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 6]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        error "handoff_slack: cannot read the worst $side slack from '$text'"
    }
    return $slack
}
puts $figures "worst\tmax\t[worst max]"
puts $figures "worst\tmin\t[worst min]"

# ---------------------------------------------------------------------------
# Port paths
# ---------------------------------------------------------------------------
# Each endpoint whose worst path in sign-off starts or ends at a port, by
# side and name. A name that the netlist lacks fails the session.
set endpoints [open $::env(ENDPOINTS)]
while {[gets $endpoints row] >= 0} {
    lassign [split $row \t] side name
    set object [get_ports -quiet $name]
    if {$object eq ""} {
        set object [get_pins $name]
    }
    set slack [get_property $object slack_$side]
    puts $figures "endpoint\t$side\t$name\t$slack"
}
close $endpoints

close $figures
file rename -force $::env(FIGURES).new $::env(FIGURES)
