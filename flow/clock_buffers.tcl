# ---------------------------------------------------------------------------
# clock_buffers.tcl : leaf clock buffers back beside their registers
# ---------------------------------------------------------------------------
# The tree builder's buffers join no group, so it places them outside the
# fences, whose regions are closed to other cells. In run 31 the leaf
# drivers stood up to 556 um from their registers, and their nets of 500 to
# 700 um gave 3,653 register clock pins over 150 ps at tt.
# A buffer whose registers all lie in one fence joins that fence's group
# and goes to the middle of its registers, and so does each buffer above
# whose sinks have all moved so, except a tree's first buffer below a clock
# gate or a clock mux, which goes beside that cell.
set block [ord::get_db_block]

set moved [dict create]

# Leaves first, then each level whose sinks have all moved into one fence
for {set pass 1} {$pass <= 20} {incr pass} {
    set count [dict size $moved]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend sinks [$iterm getInst]
            }
        }
        if {$driver eq "" || [llength $sinks] == 0} continue
        if {![regexp {__clk(buf|inv)_[0-9]+$} [[$driver getMaster] getName]] || [$driver getGroup] ne "NULL"} continue
        if {[$driver isDoNotTouch] || [$driver getPlacementStatus] ni {PLACED}} continue

        set groups {}
        set x 0
        set y 0
        foreach sink $sinks {
            lappend groups [$sink getGroup]
            set box [$sink getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] != 1 || [lindex $groups 0] eq "NULL"} continue

        [lindex $groups 0] addInst $driver
        set width [[$driver getMaster] getWidth]
        $driver setLocation [expr {$x / [llength $sinks] - $width / 2}] [expr {$y / [llength $sinks]}]
        dict set moved [$driver getName] $pass
    }
    if {[dict size $moved] == $count} break
}
puts "clock buffers: [dict size $moved] joined the fence of their sinks in [expr {$pass - 1}] levels"

# A tree's first buffer below a clock gate or a clock mux stays beside that
# cell, in its group. Moved into the fence with the rest, it left the gates'
# and muxes' weak outputs (sdlclkp_4, mux2_2) driving 290 to 670 um of wire,
# 0.58 to 0.76 ns of slew at ss, over the 0.5 ns limit (run 35); the tree's
# strong first buffer drives that wire instead.
set rooted 0
foreach name [dict keys $moved] {
    set buffer [$block findInst $name]
    set input_net ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input_net [$iterm getNet]
        }
    }
    if {$input_net eq "" || [$input_net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [regexp {__clk(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} continue
    [$buffer getGroup] removeInst $buffer
    if {[$driver getGroup] ne "NULL"} {
        [$driver getGroup] addInst $buffer
    }
    set box [$driver getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    incr rooted
    puts "clock buffers: $name beside [$driver getName]"
}
puts "clock buffers: $rooted first buffers beside their clock gate or mux"

# Only the moved buffers are legalized, into free sites of their fence.
# Legalizing all cells with them moved the fences' contents by 12 um on
# average, up to 3.4 mm, and spread the wire by half (trial on run 31's flow).
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $::env(FLOW_DIR)/tie_padding.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
