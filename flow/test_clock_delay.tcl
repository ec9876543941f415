# ---------------------------------------------------------------------------
# test_clock_delay.tcl : test clock delayed into the lane clock muxes
# ---------------------------------------------------------------------------
# In mode shift test_clk drives every tree through its clock mux, and the
# five muxes stand together at the inner corner. The lane trees are about
# 2 ns shorter than the core tree at ss, so their registers would be clocked
# ahead of the core's: lane inputs would miss the port-register window and
# lane-to-core shift paths would miss hold. A chain of delay cells on the
# test clock's way into the four lane muxes makes up the difference that the
# built trees show. The functional lane clocks do not pass it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Muxes and the test clock's net
# ---------------------------------------------------------------------------
set core_mux [$block findInst u_core_clock_mux.u_mux]
if {$core_mux eq "NULL"} {
    error "test_clock_delay.tcl: no core clock mux"
}
set lane_muxes {}
for {set lane 0} {$lane < 4} {incr lane} {
    set mux [$block findInst "u_lane_clock_mux\\\[$lane\\\].u_mux.u_mux"]
    if {$mux eq "NULL"} {
        error "test_clock_delay.tcl: no clock mux for lane $lane"
    }
    lappend lane_muxes $mux
}

# The muxes are held (flow/pre_cts.tcl) and freed here for their new inputs.
set mux_cells [get_cells [lmap mux [list $core_mux {*}$lane_muxes] { $mux getName }]]
unset_dont_touch $mux_cells

# Repair may have buffered the test clock between the port's buffer and the
# muxes, with buffers or pairs of inverters. The muxes are joined to the
# port buffer's net again and the cells that then drive nothing go, so that
# one net reaches all five muxes.
proc port_buffer_net {block} {
    set port_net [[$block findBTerm test_clk] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    return [$output getNet]
                }
            }
        }
    }
    error "test_clock_delay.tcl: test_clk has no port buffer"
}
set test_net [port_buffer_net $block]

set between {}
foreach mux [list $core_mux {*}$lane_muxes] {
    set iterm [$mux findITerm A1]
    set net [$iterm getNet]
    while {$net ne $test_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv)_\d+$} [[[$driver getInst] getMaster] getName]]} {
            error "test_clock_delay.tcl: [$mux getName]/A1 is not buffered from the test clock's port buffer"
        }
        set cell [$driver getInst]
        lappend between $cell
        set net [[$cell findITerm A] getNet]
    }
    $iterm disconnect
    $iterm connect $test_net
}

set removed 0
set left [lsort -unique $between]
while {[llength $left]} {
    set kept {}
    foreach cell $left {
        set output [lindex [lmap term [$cell getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        set net [$output getNet]
        set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $loads] || [llength [$net getBTerms]]} {
            lappend kept $cell
        } else {
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            incr removed
        }
    }
    if {[llength $kept] == [llength $left]} break
    set left $kept
}
puts "test clock delay: $removed cells removed between the port buffer and the muxes"

# ---------------------------------------------------------------------------
# Difference of the trees
# ---------------------------------------------------------------------------
# Each tree's mean register latency from its mux output, by corner, from the
# functional clocks, which pass the same muxes and trees.
proc early_late {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "test_clock_delay.tcl: no rising arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

set scenes [lmap scene [sta::scenes] { $scene name }]
set lane_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}
foreach scene $scenes {
    set core_tree [expr {[mean_clock_arrival core_clk $scene] - [early_late [$core_mux getName]/X $scene]}]
    set lane_tree 0.0
    foreach mux $lane_muxes clock $lane_clocks {
        set lane_tree [expr {$lane_tree + [mean_clock_arrival $clock $scene] - [early_late [$mux getName]/X $scene]}]
    }
    set lane_tree [expr {$lane_tree / 4}]
    dict set needed $scene [expr {$core_tree - $lane_tree}]
    puts [format "test clock delay: %s core tree %.3f ns, lane trees %.3f ns" $scene $core_tree $lane_tree]
}

# ---------------------------------------------------------------------------
# Delay chain
# ---------------------------------------------------------------------------
# The test clock is no clock in this mode, so a probe clock on its port,
# removed again at the end, times the way into the muxes.
create_clock -name test_clock_probe -period 40.000 [get_ports test_clk]
set_propagated_clock [get_clocks test_clock_probe]

proc probe_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $pin]}
    if {![regexp {\(test_clock_probe \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "test_clock_delay.tcl: no arrival of the test clock at $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc lag {lane_pins core_pin scene} {
    estimate_parasitics -placement
    set sum 0.0
    foreach pin $lane_pins {
        set sum [expr {$sum + [probe_arrival $pin $scene]}]
    }
    return [expr {$sum / [llength $lane_pins] - [probe_arrival $core_pin $scene]}]
}

set first [lindex $scenes 0]
set lane_pins [lmap mux $lane_muxes { string cat [$mux getName] /A1 }]
set core_pin  [$core_mux getName]/A1
lassign [$core_mux getLocation] x y
set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# Places a chain of the given cells ahead of the lane muxes and returns it,
# the cell nearest the muxes first.
proc insert_chain {cells lane_pins place} {
    set chain {}
    set loads [get_pins $lane_pins]
    foreach cell $cells {
        set name test_clock_delay_[expr {[llength $chain] + 1}]
        set inserted [insert_buffer -buffer_cell $cell -load_pins $loads -location $place \
                          -buffer_name $name -net_name $name]
        lappend chain $inserted
        set loads [get_pins [get_full_name $inserted]/A]
    }
    return $chain
}

# The longest cell is repeated while the chain stays short of the aim at
# the first corner, and every cell of the list is then tried as the last
# one, or none: the chain whose worst error over the corners is least is
# kept. Delay cells and trees scale differently between the corners, so no
# chain meets both aims.
set delay_cells {
    sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1
    sky130_fd_sc_hd__dlygate4sd3_1
}
set longest [lindex $delay_cells end]

proc chain_error {cells lane_pins core_pin place scenes needed} {
    set chain [insert_chain $cells $lane_pins $place]
    set worst 0.0
    foreach scene $scenes {
        set worst [expr {max($worst, abs([dict get $needed $scene] - [lag $lane_pins $core_pin $scene]))}]
    }
    set short [expr {[dict get $needed [lindex $scenes 0]] - [lag $lane_pins $core_pin [lindex $scenes 0]]}]
    if {[llength $chain]} {
        remove_buffers {*}[lmap cell $chain { get_full_name $cell }]
    }
    return [list $worst $short]
}

set base {}
while {[llength $base] < 8} {
    lassign [chain_error [list {*}$base $longest] $lane_pins $core_pin $place $scenes $needed] worst short
    if {$short < 0} break
    lappend base $longest
}
set best $base
set best_error [lindex [chain_error $base $lane_pins $core_pin $place $scenes $needed] 0]
foreach cell $delay_cells {
    set error [lindex [chain_error [list {*}$base $cell] $lane_pins $core_pin $place $scenes $needed] 0]
    if {$error < $best_error} {
        set best [list {*}$base $cell]
        set best_error $error
    }
}
set chain [insert_chain $best $lane_pins $place]
if {[llength $chain]} {
    set_dont_touch $chain
}
puts "test clock delay: chain [lmap cell $best { string map {sky130_fd_sc_hd__ {}} $cell }]"

foreach scene $scenes {
    puts [format "test clock delay: %s aim %.3f ns, chain of %d cells gives %.3f ns" $scene \
              [dict get $needed $scene] [llength $chain] [lag $lane_pins $core_pin $scene]]
}
delete_clock [get_clocks test_clock_probe]
set_dont_touch $mux_cells
