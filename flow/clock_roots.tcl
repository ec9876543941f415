# ---------------------------------------------------------------------------
# clock_roots.tcl : the clock muxes at the inner corner and the core root
# ---------------------------------------------------------------------------
# Every tree is built from its clock mux, and the global placer leaves a mux
# wherever its sinks pull it. The lane muxes go to the inner corner beside
# the clock pins, where the lane trees are. The core mux goes to the point
# from which the farthest core clock pin is nearest: with the mux held at
# the corner, run 24's core tree was 0.6 ns deeper on average than run 23's,
# whose mux the repair had moved 450 um towards the middle of the L. All
# five join no fence, and the detailed placer then legalizes them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set corner_x [expr {[$die xMax] / 2}]
set corner_y [expr {[$die yMax] / 2}]

set core_mux {}
set lane_muxes {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core_clock_mux\.} [$inst getName]]} {
        lappend core_mux $inst
    } elseif {[regexp {^u_lane_clock_mux} [$inst getName]]} {
        lappend lane_muxes $inst
    }
}
if {[llength $core_mux] != 1 || [llength $lane_muxes] != 4} {
    error "clock_roots.tcl: [llength $core_mux] core and [llength $lane_muxes] lane clock muxes found, 1 and 4 expected"
}

proc put {inst x y} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "clock roots: %s at (%.1f %.1f)" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# ---------------------------------------------------------------------------
# Lane muxes
# ---------------------------------------------------------------------------
# In a column in the corner, clear of the notch's pin strips.
set row [expr {round(2.72 * $dbu)}]
set y [expr {$corner_y - round(8.0 * $dbu)}]
foreach mux $lane_muxes {
    set y [expr {$y - $row}]
    put $mux [expr {$corner_x - round(6.0 * $dbu) - [[$mux getMaster] getWidth]}] $y
}

# ---------------------------------------------------------------------------
# Core mux
# ---------------------------------------------------------------------------
# In Manhattan distance the points nearest to the farthest sink form a
# diagonal segment, found from the sinks' ranges in u = x + y and
# v = x - y. Of that segment the point nearest the corner is taken, where
# the clock pins are, and it moves towards the corner until it is clear of
# every fence and macro.
set output [[lindex $core_mux 0] findITerm X]
set sinks 0
foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    if {!$sinks} {
        lassign [list $u $u $v $v] u_low u_high v_low v_high
    }
    set u_low  [expr {min($u_low, $u)}]
    set u_high [expr {max($u_high, $u)}]
    set v_low  [expr {min($v_low, $v)}]
    set v_high [expr {max($v_high, $v)}]
    incr sinks
}
set reach [expr {max($u_high - $u_low, $v_high - $v_low) / 2.0}]
proc clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}
set u [clamp [expr {$corner_x + $corner_y}] [expr {$u_high - $reach}] [expr {$u_low + $reach}]]
set v [clamp [expr {$corner_x - $corner_y}] [expr {$v_high - $reach}] [expr {$v_low + $reach}]]
set x [expr {($u + $v) / 2.0}]
set y [expr {($u - $v) / 2.0}]

set blocked {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}
set length [expr {hypot($corner_x - $x, $corner_y - $y)}]
set step [expr {5.0 * $dbu}]
for {set walked 0.0} {$walked < $length && [inside $x $y $blocked]} {set walked [expr {$walked + $step}]} {
    set x [expr {$x + ($corner_x - $x) * $step / ($length - $walked)}]
    set y [expr {$y + ($corner_y - $y) * $step / ($length - $walked)}]
}
puts [format "clock roots: %d core sinks, farthest %.0f um from the root" $sinks [expr {$reach / $dbu}]]
put [lindex $core_mux 0] $x $y
