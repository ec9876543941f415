# ---------------------------------------------------------------------------
# channel_guides_off.tcl : the channel blockages removed after global placement
# ---------------------------------------------------------------------------
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "channel guides: $removed removed"
