# ---------------------------------------------------------------------------
# waxwing_func.sdc : functional mode, core and lane clocks
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan is off: every clock_mux passes its functional root, and every
# reset_sync holds its synchronized reset.
set_case_analysis 0 [get_ports scan_mode]

# The layout flow leaves scan_en free, so that its net gets a buffer tree
# and the shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
    # Scan enable held off in every other session
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The enable settles long before a shift starts, and mode shift times
    # it against test_clk with 30 ns to spare. Timed here against the core
    # clock's 5 ns, 6,002 of its scan-enable pins missed by up to 4.5 ns
    # after the tree (run 24), so the flow only builds its tree for slew
    # and load.
    set_false_path -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set lanes {0 1 2 3}

create_clock -name core_clk -period 10.000 [get_ports core_clk]
foreach lane $lanes {
    create_clock -name lane_clk$lane -period 9.998 [get_ports lane_clk$lane]
}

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
# Lane interfaces
# ---------------------------------------------------------------------------
# Lane words are timed against the lane clock at the pin, so the lane tree's
# insertion delay counts against hold.
foreach lane $lanes {
    set words [get_ports lane_data${lane}*]
    set_input_delay -clock lane_clk$lane -max 4.5 $words
    set_input_delay -clock lane_clk$lane -min 1.2 $words
}

# ---------------------------------------------------------------------------
# Core interfaces
# ---------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

set encoder_inputs [get_ports {enc_valid enc_data*}]
set_input_delay  {*}$outside -max 5.0 $encoder_inputs
set_input_delay  {*}$outside -min 0.0 $encoder_inputs
set_output_delay {*}$outside -max 5.0 [get_ports enc_ready]
set_output_delay {*}$outside -min 0.0 [get_ports enc_ready]

set point_outputs [get_ports {pt_valid pt_last pt_data*}]
set_input_delay  {*}$outside -max 4.0 [get_ports pt_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports pt_ready]
set_output_delay {*}$outside -max 4.0 $point_outputs
set_output_delay {*}$outside -min 0.0 $point_outputs

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$outside -max 5.5 $register_inputs
set_input_delay  {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 5.5 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

set other_inputs [get_ports {scan_mode scan_en scan_in*}]
set_input_delay  {*}$outside -max 5.0 $other_inputs
set_input_delay  {*}$outside -min 0.0 $other_inputs
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Crossings between each lane and the core
# ---------------------------------------------------------------------------
# The lane clocks are asynchronous to the core and to each other. Each
# crossing below gets a bound on its wire and logic, with the clock latency
# left out, and no hold check, since the receiving side never samples it on a
# known edge. Any other path between two of these clocks stays timed as
# synchronous and shows as a failure.
set bound 8.0

foreach lane $lanes {
    set lane_clock [get_clocks lane_clk$lane]
    set core_clock [get_clocks core_clk]
    set rx "u_lane_rx*${lane}*.u_rx"

    # Gray write pointer into the core's synchronizer: one bit changes per
    # write, so the bound also keeps the bits' spread within a core cycle.
    set write_pointer_sync [get_cells $rx.u_ebuf.u_write_pointer_sync.first_stage*]
    set_max_delay $bound -ignore_clock_latency -from $lane_clock -to $write_pointer_sync
    set_false_path -hold -from $lane_clock -to $write_pointer_sync

    # Gray read pointer into the lane's synchronizer, for the lane's fill.
    set read_pointer_sync [get_cells $rx.u_ebuf.u_read_pointer_sync.first_stage*]
    set_max_delay $bound -ignore_clock_latency -from $core_clock -to $read_pointer_sync
    set_false_path -hold -from $core_clock -to $read_pointer_sync

    # The core's flush request into the lane.
    set flush_sync [get_cells $rx.u_flush_sync.first_stage*]
    set_max_delay $bound -ignore_clock_latency -from $core_clock -to $flush_sync
    set_false_path -hold -from $core_clock -to $flush_sync

    # Buffer words read by the core through its read-pointer multiplexer. A
    # word is written two core cycles before the synchronized write pointer
    # admits it, and holds until it is read, so the bound covers its settling.
    set head_word [get_cells $rx.u_ebuf.head_word*]
    set_max_delay $bound -ignore_clock_latency -from $lane_clock -to $head_word
    set_false_path -hold -from $lane_clock -to $head_word

    # The lane's synchronized reset, which tells the core the lane is up.
    set lane_up_sync [get_cells $rx.u_lane_up_sync.first_stage*]
    set_max_delay $bound -ignore_clock_latency -from $lane_clock -to $lane_up_sync
    set_false_path -hold -from $lane_clock -to $lane_up_sync

    # The sticky overflow flag.
    set overflow_sync [get_cells $rx.u_overflow_sync.first_stage*]
    set_max_delay $bound -ignore_clock_latency -from $lane_clock -to $overflow_sync
    set_false_path -hold -from $lane_clock -to $overflow_sync
}

# ---------------------------------------------------------------------------
# Reset inputs
# ---------------------------------------------------------------------------
# The reset ports are asynchronous and get no port delay. They reach only the
# clear pins of the reset synchronizers, whose release stages are clocked by
# the domains they clear (core_rst_n also releases each lane's buffer
# pointers on the lane's clock), so they get the same bound and no removal
# check. The bound names those registers: the bypass multiplexers that
# scan_mode shuts would otherwise end the paths on their own inputs.
set reset_ports [get_ports {core_rst_n lane_rst_n*}]
set reset_stages [get_cells {*reset_sync.first_stage* *reset_sync.second_stage*}]
set_max_delay $bound -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages

# ---------------------------------------------------------------------------
# Scan lockup latches
# ---------------------------------------------------------------------------
# The lockup latches join each lane segment of a scan chain to the core
# registers around it and feed only scan data inputs, which scan_en = 0
# never selects. Their outputs are the only paths between a lane clock and
# the core clock outside the crossings above, and none of them is live in
# this mode, so they get the crossings' bound and no hold check.
set lockup_outputs [get_pins -quiet u_scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    # Only from scan stitching on, when the latches exist
    set_max_delay $bound -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
