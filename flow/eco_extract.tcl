# ---------------------------------------------------------------------------
# eco_extract.tcl : parasitics of a routed DEF, one corner
# ---------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# The kit's nominal cut resistances (ohm a cut), which sign-off sets for
# every corner in place of the platform's.
set cut_resistance {
    mcon  9.30
    via   4.50
    via2  3.41
    via3  3.41
    via4  0.38
}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# Corner  rules
set rules [dict get {
    ss  max
    ff  min
    tt  nom
} $::env(CORNER)]

file mkdir $::env(OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(OUT)/$::env(CORNER).spef
puts "parasitics: $::env(CORNER) from the $rules rules"
