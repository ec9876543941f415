# ---------------------------------------------------------------------------
# handoff_model.tcl : Liberty timing model of the block, one corner
# ---------------------------------------------------------------------------
# One corner to a session: with several corners loaded, every model would
# take the slow corner's clock-to-output. The SDC has no driving cell, since
# the model would count the clock port's driver into every arc.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(TOP) $::env(MODEL).new
file rename -force $::env(MODEL).new $::env(MODEL)
