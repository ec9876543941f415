# ---------------------------------------------------------------------------
# handoff_netlist.tcl : routed netlist, with and without supply pins
# ---------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# Cells without a timing view (fill, taps and some decaps) have no
# function, so the netlist for timing leaves them out. The netlist with
# supplies keeps every cell.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
