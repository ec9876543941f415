# ---------------------------------------------------------------------------
# gray_delay.tcl : delay chain on one bit of lane 1's write pointer
# ---------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# Eight delay cells ahead of one first-stage D pin, about 10 ns at ss,
# which the Gray check must report as the bus's spread and launch.
set first_stage [get_cells u_lane_rx*1*.u_rx.u_ebuf.u_write_pointer_sync.first_stage*]
set d [get_pins -of_objects [lindex $first_stage 2] -filter "name == D"]
puts "delaying [get_full_name $d]"
for {set stage 0} {$stage < 8} {incr stage} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $d \
        -buffer_name gray_delay -net_name gray_delay
}

write_db $::env(OUTPUT)
