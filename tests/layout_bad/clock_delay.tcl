# ---------------------------------------------------------------------------
# clock_delay.tcl : delay chain on one leaf net of lane_clk0
# ---------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Four delay cells between the leaf buffer and its registers, about 3 ns at
# ss, which the clock check must report as lane_clk0's skew.
set sink [lindex [all_registers -clock [get_clocks lane_clk0] -clock_pins] 0]
set leaf [get_nets -of_objects $sink]
puts "delaying [get_full_name $leaf] at [get_full_name $sink]"
for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net $leaf \
        -buffer_name clock_delay -net_name clock_delay
}

write_db $::env(OUTPUT)
