# ---------------------------------------------------------------------------
# synth.tcl : flat gatesyn synthesis of waxwing at the slow corner
# ---------------------------------------------------------------------------
# Settings come from the environment (tools/tools.mk exports them):
#   SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT (folder), SYNTH_PARAMETERS
#   (name=value words, may be empty), VIEWS_DIR, PDK_ROOT, SYNTH_THREADS.

set top        $env(SYNTH_TOP)
set out        $env(SYNTH_OUT)
set kit        $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform   $env(FLOW_HOME)/platforms/sky130hd
set views      $env(VIEWS_DIR)
set macros     {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The cell library comes first, since it sets the units.
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $macros {
    read_liberty $views/${macro}_TT_1p8V_25C.lib
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros {
    read_lef $views/$macro.lef
}

# Probe and low-power cells as the platform bars them. Scan flops are
# barred so that every register maps to a plain or enable flop (dfxtp,
# dfrtp, edfxtp), each with a one-to-one scan twin (sdfxtp, sdfrtp, sedfxtp)
# for the swap after the floorplan. Enable flops take the hold multiplexer
# into the cell: at four engines that is 24,000 fewer cells for the same area.
set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
}

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------
# Registers keep their names, polarity and number, so that the sign-off
# register checks and equivalence follow the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set options [list -top $top]
foreach word $env(SYNTH_PARAMETERS) {
    lappend options -parameter $word
}
read_rtl {*}$options {*}$env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
