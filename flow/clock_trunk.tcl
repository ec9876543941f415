# ---------------------------------------------------------------------------
# clock_trunk.tcl : core clock trunk and one branch per region
# ---------------------------------------------------------------------------
# The core clock runs from its pin on the south edge north to the bend on a
# trunk of placed buffers. There it splits into three branches: the west
# leg, the south leg and the bend itself. The tree builder keeps these
# buffers and builds and balances the trees below them. The flow does not
# use it: clock_trial.tcl builds it for comparison with the builder's own
# tree (runs/clock_trees.rst).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set corner_x [expr {double([$die xMax]) / $dbu / 2}]
set corner_y [expr {double([$die yMax]) / $dbu / 2}]

set trunk_cell  sky130_fd_sc_hd__clkbuf_16
set trunk_pitch 400.0

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "clock_trunk.tcl: [$inst getName]/$pin drives no net"
    }
    return $net
}

proc place_um {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Core clock sinks by region
# ---------------------------------------------------------------------------
set core_mux  [$block findInst u_core_clock_mux.u_mux]
set core_root [output_net $core_mux X]

set branch_pins [dict create west {} south {} bend {}]
foreach iterm [$core_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [place_um [$iterm getInst]] x y
    if {$y >= $corner_y} {
        set branch west
    } elseif {$x >= $corner_x} {
        set branch south
    } else {
        set branch bend
    }
    dict lappend branch_pins $branch "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------
# The trunk ends in the bend, straight north of the clock pin. From there
# each branch runs as a chain of buffers to the centre of its sinks, where
# its last buffer drives them, so that each tree below starts in the middle
# of its own region.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x   [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set pin_y   [expr {double([$pin_box yMin]) / $dbu}]
set bend_x  $pin_x
set bend_y  [expr {$corner_y / 2}]

proc sink_centre {block pins} {
    global dbu
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [[[$block findITerm $pin] getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

set tree_buffers {}
dict for {branch pins} $branch_pins {
    if {![llength $pins]} continue
    lassign [sink_centre $block $pins] centre_x centre_y
    set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $pins] \
                    -location [list $centre_x $centre_y] \
                    -buffer_name clock_branch_$branch -net_name clock_branch_$branch]
    lappend tree_buffers $buffer

    # Back along the branch, north or south first and then east or west
    set length [expr {abs($centre_x - $bend_x) + abs($centre_y - $bend_y)}]
    set count  [expr {int(floor($length / $trunk_pitch))}]
    set head   $buffer
    for {set step $count} {$step >= 1} {incr step -1} {
        set along [expr {$length * $step / ($count + 1)}]
        set rise  [expr {abs($centre_y - $bend_y)}]
        if {$along <= $rise} {
            set x $bend_x
            set y [expr {$bend_y + ($centre_y > $bend_y ? $along : -$along)}]
        } else {
            set x [expr {$bend_x + ($centre_x > $bend_x ? 1 : -1) * ($along - $rise)}]
            set y $centre_y
        }
        set head [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [get_full_name $head]/A] \
                      -location [list $x $y] \
                      -buffer_name clock_branch_${branch}_$step -net_name clock_branch_${branch}_$step]
        lappend tree_buffers $head
    }
    puts [format "clock trunk: branch %-5s %6d sinks, centre %.0f %.0f, %d buffers on the way" \
              $branch [llength $pins] $centre_x $centre_y $count]
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# Buffers go in from the bend back to the pin, each taking all loads of the
# mux's net, so that each drives the one north of it.
set trunk_length [expr {$bend_y - $pin_y}]
set trunk_count  [expr {max(1, int(ceil($trunk_length / $trunk_pitch)))}]
for {set step $trunk_count} {$step >= 1} {incr step -1} {
    set y [expr {$pin_y + $trunk_length * $step / $trunk_count}]
    lappend tree_buffers [insert_buffer -buffer_cell $trunk_cell -net [get_nets [$core_root getName]] \
                              -location [list $pin_x $y] \
                              -buffer_name clock_trunk_$step -net_name clock_trunk_$step]
}
puts "clock trunk: $trunk_count trunk buffers over [format %.0f $trunk_length] um"

# The tree builder keeps these buffers and balances the trees below them.
set_dont_touch $tree_buffers
