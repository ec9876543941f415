# ---------------------------------------------------------------------------
# test_clock_delay.tcl : test clock delayed into the lane clock muxes
# ---------------------------------------------------------------------------
# In mode shift test_clk drives every tree through its clock mux. The lane
# trees are about 3 ns shorter than the core tree at ss, and their registers
# were clocked 1.8 ns ahead of the port-register mean (run 11): lane inputs
# missed the port-register window and lane-to-core paths missed hold. A
# delay cell on the test clock's way into the four lane muxes makes it up;
# two overshot by as much the other way (run 16). The functional lane
# clocks do not pass it.
set delay_cell  sky130_fd_sc_hd__dlygate4sd3_1
set delay_count 1

set block [ord::get_db_block]
set pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    set mux [$block findInst "u_lane_clock_mux\\\[$lane\\\].u_mux.u_mux"]
    if {$mux eq "NULL"} {
        error "test_clock_delay.tcl: no clock mux for lane $lane"
    }
    lappend pins "[$mux getName]/A1"
    lassign [$mux getLocation] x y
    lappend places $x $y
}

# Beside the muxes, at their centre
set dbu [$block getDbUnitsPerMicron]
set sum_x 0
set sum_y 0
foreach {x y} $places {
    incr sum_x $x
    incr sum_y $y
}
set centre [list [expr {$sum_x / 4.0 / $dbu}] [expr {$sum_y / 4.0 / $dbu}]]

set delays {}
set loads [get_pins $pins]
for {set step 1} {$step <= $delay_count} {incr step} {
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $centre \
                  -buffer_name test_clock_delay_$step -net_name test_clock_delay_$step]
    lappend delays $cell
    set loads [get_pins [get_full_name $cell]/A]
}
set_dont_touch $delays
puts "test clock delay: $delay_count cells ahead of the lane clock muxes"
