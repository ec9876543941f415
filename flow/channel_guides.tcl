# ---------------------------------------------------------------------------
# channel_guides.tcl : partial blockages in SRAM channels, global placement
# ---------------------------------------------------------------------------
# Left open, the global placer fills the channels between SRAMs with logic
# and the global route overflows at their mouths. While it runs, each channel
# between two facing SRAMs is held to a low density, so the capture registers
# still fit but no other logic packs in. The blockages are removed again
# after global placement (flow/channel_guides_off.tcl), because the detailed
# placer refuses the fixed taps that lie under them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel_density 20
set widest_channel  [expr {round(100.0 * $dbu)}]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# A channel is the gap between two macros that face each other across at
# most the widest channel, over the length that both of them span.
set channels {}
foreach first $boxes {
    foreach second $boxes {
        lassign $first  ax1 ay1 ax2 ay2
        lassign $second bx1 by1 bx2 by2
        if {$bx1 >= $ax2 && $bx1 - $ax2 <= $widest_channel && min($ay2, $by2) > max($ay1, $by1)} {
            lappend channels [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
        }
        if {$by1 >= $ay2 && $by1 - $ay2 <= $widest_channel && min($ax2, $bx2) > max($ax1, $bx1)} {
            lappend channels [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
        }
    }
}

foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    create_blockage -max_density $channel_density -region [list \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}
puts "channel guides: [llength $channels] channels held to $channel_density% density"
