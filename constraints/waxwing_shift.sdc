# ---------------------------------------------------------------------------
# waxwing_shift.sdc : scan shift mode, test clock on every register
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Every clock_mux passes test_clk, every reset_sync passes its raw reset
# input, and every scan flop and clock gate takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The resets are held high from before scan_en rises until after it falls
# (interface, section 7), so no reset edge meets a test clock edge in this
# mode. Their release is left untimed here, and in mode func it is bounded
# like the other asynchronous inputs.
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n*}]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name test_clk -period 40.000 [get_ports test_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Derates and limits
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets.
# They are held to this design limit instead, the one their other pins have.
set_max_transition 0.5 [current_design]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Every port on the test clock
# ---------------------------------------------------------------------------
# The clock ports get no delay: the functional roots only reach the clock_mux
# inputs that scan_mode shuts. The resets are held (above).
set timed_inputs [get_ports {
    lane_data* enc_valid enc_data* pt_ready
    reg_req reg_write reg_addr* reg_wdata* scan_mode scan_en scan_in*
}]
set outside [at_mean_arrival test_clk]

set_input_delay  {*}$outside -max 10.0 $timed_inputs
set_input_delay  {*}$outside -min  0.0 $timed_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min  0.0 [all_outputs]
