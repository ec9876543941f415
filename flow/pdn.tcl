# ---------------------------------------------------------------------------
# pdn.tcl : met1 rails, met4 and met5 straps, met5 over SRAMs
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------
# met4 runs vertical and met5 horizontal. The straps end on the L's outline,
# where the surrounding ring meets them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch 27.20 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The SRAMs bring their supply up as vertical met4 stripes at both ends of
# the array. The core grid's met5 straps run on across each macro, and this
# grid drops them onto those stripes.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
