# ---------------------------------------------------------------------------
# channels.tcl : the channels between SRAMs open to logic
# ---------------------------------------------------------------------------
# The macro placer closes narrow channels beside fixed macros with soft
# blockages. The floorplan wants the SRAMs' capture registers there, so the
# blockages that belong to a macro are removed.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "channels: $removed macro blockages removed"
