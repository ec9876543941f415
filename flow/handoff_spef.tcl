# ---------------------------------------------------------------------------
# handoff_spef.tcl : parasitics of the routed layout at one RC corner
# ---------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# The technology LEF has no cut resistances, so the kit's values (ohms a
# cut) are set before extraction, as for the IR drop.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF).new
file rename -force $::env(SPEF).new $::env(SPEF)
