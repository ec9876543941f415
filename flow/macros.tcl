# ---------------------------------------------------------------------------
# macros.tcl : SRAM rows from the floorplan table
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width    [expr {double([$die xMax]) / $dbu}]
set height   [expr {double([$die yMax]) / $dbu}]
set corner_x [expr {$width / 2}]
set corner_y [expr {$height / 2}]

set edge    40.0
set channel 60.0
set record_bank_offset 450.0

# ---------------------------------------------------------------------------
# Find the macros
# ---------------------------------------------------------------------------
# By name (the unit's instance and its index) and checked against the
# master, so that a renamed or missing macro stops the step.
set masters [dict create \
    record_bank     sky130_sram_2kbyte_1rw1r_32x512_8 \
    line_buffer     sky130_sram_2kbyte_1rw1r_32x512_8 \
    encoder_history sky130_sram_1kbyte_1rw1r_32x256_8]

set found [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set kind ""
    dict for {unit unit_master} $masters {
        if {[string first $unit $name] >= 0} { set kind $unit }
    }
    if {$kind eq ""} {
        error "macros.tcl: $name is no SRAM of the floorplan"
    }
    if {[$master getName] ne [dict get $masters $kind]} {
        error "macros.tcl: $name is a [$master getName], not a [dict get $masters $kind]"
    }
    # The index follows the unit's name (unit[2], unit_2) or comes last
    # before it (g[2].unit).
    set plain [string map {\\ {}} $name]
    set at [string first $kind $plain]
    set head [string range $plain 0 [expr {$at - 1}]]
    set tail [string range $plain [expr {$at + [string length $kind]}] end]
    if {![regexp {^(?:\[|_)(\d+)} $tail -> index] && ![regexp {.*\[(\d+)\]} $head -> index]} {
        error "macros.tcl: no index in $name"
    }
    dict set found $kind $index $inst
}

# Four line buffers and four encoder histories; one record bank for each
# engine, up to the four places of the floorplan.
set counts [dict create record_bank [dict size [dict get $found record_bank]] line_buffer 4 encoder_history 4]
if {[dict get $counts record_bank] > 4} {
    error "macros.tcl: the floorplan places up to 4 record banks, not [dict get $counts record_bank]"
}
dict for {kind count} $counts {
    for {set index 0} {$index < $count} {incr index} {
        if {![dict exists $found $kind $index]} {
            error "macros.tcl: no $kind $index among the macros"
        }
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Positions go on a 10 nm grid, rounded away from the edge or macro that
# they are measured from, so that no margin or channel comes out short.
proc place_sram {inst x y orientation {from_x west} {from_y south}} {
    set x [expr {($from_x eq "west" ? ceil($x * 100) : floor($x * 100)) / 100.0}]
    set y [expr {($from_y eq "south" ? ceil($y * 100) : floor($y * 100)) / 100.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

lassign [macro_size [dict get $found record_bank 0]] large_width large_height
lassign [macro_size [dict get $found encoder_history 0]] small_width small_height

# ---------------------------------------------------------------------------
# Record banks
# ---------------------------------------------------------------------------
# Banks 0 and 1 along the west leg's north edge, and banks 2 and 3 along
# the notch's south edge. MX turns the read side (dout1) south, to the
# engines. Banks 0 and 1 end notch_inset short of the notch, so that the
# channel between them lies over the gap between engine 0's and engine 1's
# fences and engine 1 still fits between it and the notch: the detector's
# writes reach both banks' north pins through that channel, and in run 23,
# with the channel over engine 1's fence, it overflowed there.
set notch_inset 140.0
set banks [dict get $found record_bank]
set y [expr {$height - $edge - $large_height}]
set x [expr {$corner_x - $notch_inset - 2 * $large_width - $channel}]
foreach index {0 1} {
    if {[dict exists $banks $index]} {
        place_sram [dict get $banks $index] [expr {$x + $index * ($large_width + $channel)}] $y MX east north
    }
}

# Wires from the corner region to the banks' north pins and on east run in
# the strip between these banks and the notch. At the outline's 40 um its
# west end overflowed in global routing (run 13), so it is a channel wide.
set y [expr {$corner_y - $channel - $large_height}]
set x [expr {min($corner_x + $record_bank_offset, $width - $edge - 2 * $large_width - $channel)}]
foreach index {2 3} {
    if {[dict exists $banks $index]} {
        place_sram [dict get $banks $index] [expr {$x + ($index - 2) * ($large_width + $channel)}] $y MX west north
    }
}

# ---------------------------------------------------------------------------
# Line buffers
# ---------------------------------------------------------------------------
# Along the south edge, 0 and 1 west of the port group and 2 and 3 east of
# it, read side north to the motion compensator.
set y $edge
place_sram [dict get $found line_buffer 0] $edge $y R0
place_sram [dict get $found line_buffer 1] [expr {$edge + $large_width + $channel}] $y R0
set x [expr {$width - $edge - 2 * $large_width - $channel}]
place_sram [dict get $found line_buffer 2] $x $y R0 east
place_sram [dict get $found line_buffer 3] [expr {$x + $large_width + $channel}] $y R0 east

# ---------------------------------------------------------------------------
# Encoder histories
# ---------------------------------------------------------------------------
# A 2 x 2 block on the west edge above line buffer 0. The lower row reads
# north and the upper row (MX) south, into the channel between them.
set lower [expr {$edge + $large_height + $channel}]
set upper [expr {$lower + $small_height + $channel}]
set east  [expr {$edge + $small_width + $channel}]
place_sram [dict get $found encoder_history 0] $edge $lower R0
place_sram [dict get $found encoder_history 1] $east  $lower R0
place_sram [dict get $found encoder_history 2] $edge $upper MX
place_sram [dict get $found encoder_history 3] $east  $upper MX
