# ---------------------------------------------------------------------------
# picture.tcl : a small picture of a placed layout
# ---------------------------------------------------------------------------
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1200 $::env(PNG)
