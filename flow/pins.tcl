# ---------------------------------------------------------------------------
# pins.tcl : port pins by interface on the L's edges
# ---------------------------------------------------------------------------
# Runs in the floorplan step, so the pins are fixed before placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# The notch's inner corner, where the lanes enter.
set corner_x [expr {$width / 2}]
set corner_y [expr {$height / 2}]

set macro_edge      40.0
set macro_channel   60.0
set large_width     683.1
set large_height    416.54
set small_height    397.5

# ---------------------------------------------------------------------------
# Pin rows
# ---------------------------------------------------------------------------
# Places the ports in order along an edge, each on its own track at the given
# pitch from start, with the pin's outer side on the edge at position.
# Horizontal edges take met2 pins and vertical edges met3. The notch's edges
# have the die on their other side, so their pins reach the other way.
proc place_row {ports edge position start pitch} {
    set along $start
    foreach port $ports {
        switch $edge {
            south       { set layer met2; set size {0.14 0.49}; set inward  1 }
            notch_south { set layer met2; set size {0.14 0.49}; set inward -1 }
            west        { set layer met3; set size {0.80 0.30}; set inward  1 }
            notch_west  { set layer met3; set size {0.80 0.30}; set inward -1 }
        }
        if {$layer eq "met2"} {
            set track [expr {0.23 + 0.46 * round(($along - 0.23) / 0.46)}]
            set location [list $track [expr {$position + $inward * [lindex $size 1] / 2}]]
        } else {
            set track [expr {0.34 + 0.68 * round(($along - 0.34) / 0.68)}]
            set location [list [expr {$position + $inward * [lindex $size 0] / 2}] $track]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        set along [expr {$along + $pitch}]
    }
    return $along
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
        if {![llength $matched]} {
            error "pins.tcl: no port matches $pattern"
        }
        lappend names {*}[lreverse $matched]
    }
    return $names
}

# The clock sits in the middle of its data, and the reset beside them.
proc lane_ports {lane} {
    set data [port_names lane_data$lane*]
    return [list lane_rst_n$lane {*}[lrange $data 0 7] lane_clk$lane {*}[lrange $data 8 end]]
}

set pitch 4.14

# ---------------------------------------------------------------------------
# Lanes on the notch's inner edges
# ---------------------------------------------------------------------------
# Lanes 0 and 1 on the notch's west edge and lanes 2 and 3 on its south edge,
# each within 300 um of the inner corner, lane 0 and lane 3 nearest to it.
set along [expr {$corner_y + 20.0}]
set along [place_row [lane_ports 0] notch_west $corner_x $along $pitch]
place_row [lane_ports 1] notch_west $corner_x [expr {$along + 3 * $pitch}] $pitch

set along [expr {$corner_x + 20.0}]
set along [place_row [lane_ports 3] notch_south $corner_y $along $pitch]
place_row [lane_ports 2] notch_south $corner_y [expr {$along + 3 * $pitch}] $pitch

# ---------------------------------------------------------------------------
# Encoder on the west edge
# ---------------------------------------------------------------------------
# Centred on the channel between the two encoder-history rows.
set encoder [port_names {enc_ready enc_valid enc_data*}]
set channel_y [expr {$macro_edge + $large_height + $macro_channel + $small_height + $macro_channel / 2}]
set start [expr {$channel_y - $pitch * ([llength $encoder] - 1) / 2}]
place_row $encoder west 0.0 $start $pitch

# ---------------------------------------------------------------------------
# Clocks at the inner corner
# ---------------------------------------------------------------------------
# The inner corner is the centre of the L, so the core tree reaches both
# legs from there, and the test clock meets all five clock muxes at one
# point beside it. The core clock enters on the notch's south edge and the
# test clock on its west edge, each between the corner and the first lane.
place_row core_clk notch_south $corner_y [expr {$corner_x + 8.0}] $pitch
place_row test_clk notch_west  $corner_x [expr {$corner_y + 8.0}] $pitch

# ---------------------------------------------------------------------------
# Point, register, reset and scan ports on the south edge
# ---------------------------------------------------------------------------
# Between line buffers 1 and 2, centred on the gap.
set register [port_names {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
set point    [port_names {pt_ready pt_valid pt_last pt_data*}]
set test     [port_names {scan_mode scan_en scan_in* scan_out*}]
set south    [list {*}$register core_rst_n {*}$test {*}$point]

set gap_west [expr {$macro_edge + 2 * $large_width + $macro_channel}]
set gap_east [expr {$width - $macro_edge - 2 * $large_width - $macro_channel}]
set middle   [expr {($gap_west + $gap_east) / 2}]

# The pitch shrinks, in whole tracks, where the gap is short, keeping 20 um
# clear of each line buffer.
set south_pitch [expr {min($pitch, 0.46 * floor(($gap_east - $gap_west - 40.0) / [llength $south] / 0.46))}]
if {$south_pitch < 0.92} {
    error "pins.tcl: [llength $south] ports do not fit between line buffers 1 and 2"
}
place_row $south south 0.0 [expr {$middle - ([llength $south] - 1) * $south_pitch / 2}] $south_pitch

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
set unplaced {}
foreach term [$block getBTerms] {
    set pins [$term getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "pins.tcl: ports without a pin: $unplaced"
}
