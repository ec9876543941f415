# ---------------------------------------------------------------------------
# channels.tcl : the channels between SRAMs open to their capture registers
# ---------------------------------------------------------------------------
# The macro placer closes narrow channels beside fixed macros with soft
# blockages of its own, which would also shut out the SRAMs' capture
# registers, so they are removed. Global placement is held back from the
# channels by flow/channel_guides.tcl instead.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "channels: $removed macro blockages removed"
