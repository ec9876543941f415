# ---------------------------------------------------------------------------
# clock_roots.tcl : the five clock muxes at the inner corner
# ---------------------------------------------------------------------------
# Every tree is built from its clock mux, and the global placer leaves a mux
# wherever its sinks pull it: run 22's core mux stood 450 um south of the
# corner, at the end of a 970 um wire from a south-edge pin. The muxes go
# to the corner beside the clock pins, out of every fence, so that each
# tree starts at the centre of the L and test_clk reaches all five muxes at
# one point. The detailed placer then legalizes them there.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set corner_x [expr {[$die xMax] / 2}]
set corner_y [expr {[$die yMax] / 2}]

# Core mux nearest the corner, the lane muxes in a column below it
set muxes {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core_clock_mux\.} [$inst getName]]} {
        set muxes [linsert $muxes 0 $inst]
    } elseif {[regexp {^u_lane_clock_mux} [$inst getName]]} {
        lappend muxes $inst
    }
}
if {[llength $muxes] != 5} {
    error "clock_roots.tcl: [llength $muxes] clock muxes found, 5 expected"
}

set row [expr {round(2.72 * $dbu)}]
set y [expr {$corner_y - round(8.0 * $dbu)}]
foreach mux $muxes {
    set group [$mux getGroup]
    if {$group ne "NULL"} {
        $group removeInst $mux
    }
    set x [expr {$corner_x - round(6.0 * $dbu) - [[$mux getMaster] getWidth]}]
    set y [expr {$y - $row}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    puts [format "clock roots: %s at (%.1f %.1f)" [$mux getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
