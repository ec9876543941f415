# ---------------------------------------------------------------------------
# capture_registers.tcl : SRAM read registers beside their data pins
# ---------------------------------------------------------------------------
# Read data leaves an SRAM after the falling edge, so its register must
# stand at the pin. The global placer pulls such a register towards the
# logic it feeds, and a fence can hold it far off: run 18 had record bank 2's
# read registers 700 um from their pins (118 fF on dout1[23]) and missed
# setup there by 2.2 ns. Each register that a data output drives directly
# leaves its fence and goes just outside the macro's edge at its pin; the
# detailed placer then legalizes it there.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clear [expr {round(3.0 * $dbu)}]

set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        # The pin's side of the macro
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set to_south [expr {$y - [$box yMin]}]
        set to_north [expr {[$box yMax] - $y}]
        set to_west  [expr {$x - [$box xMin]}]
        set to_east  [expr {[$box xMax] - $x}]
        set nearest [tcl::mathfunc::min $to_south $to_north $to_west $to_east]

        # Timing-driven global placement may have buffered the net already:
        # the buffers and inverters move with the register.
        set loads  [$net getITerms]
        set chosen {}
        for {set depth 0} {$depth < 4 && [llength $loads]} {incr depth} {
            set next {}
            foreach load $loads {
                set cell [$load getInst]
                if {$cell eq $macro || [$load isOutputSignal]} continue
                set master [[$cell getMaster] getName]
                if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$} $master -> clock kind]} {
                    lappend chosen [list $cell buffer]
                    set output [$cell findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
                    lappend next {*}[[$output getNet] getITerms]
                } elseif {[[$load getMTerm] getName] eq "D" && [string match sky130_fd_sc_hd__*df* $master]} {
                    lappend chosen [list $cell register]
                }
            }
            set loads $next
        }

        foreach pair $chosen {
            lassign $pair register kind
            set height [[$register getMaster] getHeight]
            set width  [[$register getMaster] getWidth]
            if {$nearest == $to_south} {
                set place [list [expr {$x - $width / 2}] [expr {[$box yMin] - $clear - $height}]]
            } elseif {$nearest == $to_north} {
                set place [list [expr {$x - $width / 2}] [expr {[$box yMax] + $clear}]]
            } elseif {$nearest == $to_west} {
                set place [list [expr {[$box xMin] - $clear - $width}] [expr {$y - $height / 2}]]
            } else {
                set place [list [expr {[$box xMax] + $clear}] [expr {$y - $height / 2}]]
            }
            set group [$register getGroup]
            if {$group ne "NULL"} {
                $group removeInst $register
            }
            $register setLocation {*}$place
            $register setPlacementStatus PLACED
            if {$kind eq "register"} {
                incr moved
            }
        }
    }
}
puts "capture registers: $moved read registers placed at their SRAM pins"
