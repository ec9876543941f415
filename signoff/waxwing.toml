# ---------------------------------------------------------------------------
# waxwing.toml : sign-off configuration of the flat level waxwing
# ---------------------------------------------------------------------------
include = ["signoff/waxwing.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 3

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
# The release's layout carries the spare islands. CI reads the ECO stage's
# layout before the spares (-D layout=build/final).
[vars]
layout = "build/spares"

[files]
synth = "build/synth/waxwing.v"
def   = "$layout/waxwing.def"
gds   = "$layout/waxwing.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/waxwing_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/waxwing_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The flow's run-time copies of the LEFs carry ANTENNAGATEAREA on every input
# pin (flow/macro_views.py), so that the router protects those nets.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["u_record_bank*.u_sram.u_macro/addr0*", "u_record_bank*.u_sram.u_macro/addr1*",
          "u_record_bank*.u_sram.u_macro/wmask0*",
          "u_line_buffer*.u_sram.u_macro/addr0*", "u_line_buffer*.u_sram.u_macro/addr1*",
          "u_line_buffer*.u_sram.u_macro/wmask0*",
          "u_encoder_history*.u_sram.u_macro/addr0*", "u_encoder_history*.u_sram.u_macro/addr1*",
          "u_encoder_history*.u_sram.u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns limit on address and mask pins, which no cell meets; held to the SDC's 0.5 ns"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what   = "latch"
names  = ["u_scan_lockup_*"]
reason = "lockup latches before and after each lane segment of scan chains 0 to 3, clocked by the launching domain"

[[allow]]
what   = "unread_input"
names  = ["enc_data[32]", "enc_data[33]", "enc_data[34]", "enc_data[35]", "enc_data[36]", "enc_data[37]",
          "enc_data[38]", "enc_data[39]", "enc_data[40]", "enc_data[41]", "enc_data[42]", "enc_data[43]",
          "enc_data[44]", "enc_data[45]", "enc_data[46]", "enc_data[47]", "enc_data[48]", "enc_data[49]",
          "enc_data[50]", "enc_data[51]", "enc_data[52]", "enc_data[53]", "enc_data[54]", "enc_data[55]",
          "enc_data[56]", "enc_data[57]", "enc_data[58]", "enc_data[59]", "enc_data[60]", "enc_data[61]",
          "enc_data[62]", "reg_addr[0]", "reg_addr[1]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
          "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]", "lane_data0[12]",
          "lane_data0[13]", "lane_data1[12]", "lane_data1[13]", "lane_data2[12]", "lane_data2[13]",
          "lane_data3[12]", "lane_data3[13]"]
reason = "fields that the interface defines as ignored: enc_data[62:32], the byte offset reg_addr[1:0], reg_wdata[31:20] above every register field, and bits 13 and 12 of each lane word"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_rx*.u_rx.u_ebuf.write_pointer_gray", "u_lane_rx*.u_rx.u_ebuf.read_pointer_gray",
          "u_lane_rx*.u_rx.u_ebuf.overflow_flag", "u_lane_rx*.u_rx.u_lane_reset_sync.second_stage",
          "u_lane_deskew.flush"]
reason = "Gray pointers, the sticky overflow flag, the lane reset state and the flush request, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_rx*.u_rx.u_ebuf.storage"]
reason = "buffer words read through the core's pointer mux, admitted by the synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane_rst_n*"]
modes  = ["func"]
reason = "raw resets reach only the reset_sync chains of each domain"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "fit_engine"
text   = ["default: begin"]
reason = "fit_state and interp_state reset to their idle codes and move only to listed codes, so no input reaches the unused ones"

[[coverage.exclude]]
module = "motion_comp"
text   = ["else if (n_candidates > 4'd8)"]
reason = "N_CAND resets to 1 and stores a write above 8 as 8, so the register never holds more than 8"

[[coverage.exclude]]
module = "motion_comp"
text   = ["decision_wide[RANGE_BITS] ? '1"]
reason = "a fit range is below 2^22 and at most seven ambiguity intervals below 2^20 are added, so a candidate never reaches 2^24"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The abstract, the stand-alone SDCs and the timing models stand in handoff/,
# each equal to the one that make views builds from the routed layout.
[[rebuilt]]
committed = "handoff/waxwing.lef"
built     = "build/handoff/waxwing.lef"

[[rebuilt]]
committed = "handoff/waxwing_func.sdc"
built     = "build/handoff/waxwing_func.sdc"

[[rebuilt]]
committed = "handoff/waxwing_shift.sdc"
built     = "build/handoff/waxwing_shift.sdc"

[[rebuilt]]
committed = "handoff/waxwing_func_ss_100C_1v60.lib"
built     = "build/handoff/waxwing_func_ss_100C_1v60.lib"

[[rebuilt]]
committed = "handoff/waxwing_func_ff_n40C_1v95.lib"
built     = "build/handoff/waxwing_func_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "handoff/waxwing_func_tt_025C_1v80.lib"
built     = "build/handoff/waxwing_func_tt_025C_1v80.lib"

[[rebuilt]]
committed = "handoff/waxwing_shift_ss_100C_1v60.lib"
built     = "build/handoff/waxwing_shift_ss_100C_1v60.lib"

[[rebuilt]]
committed = "handoff/waxwing_shift_ff_n40C_1v95.lib"
built     = "build/handoff/waxwing_shift_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "handoff/waxwing_shift_tt_025C_1v80.lib"
built     = "build/handoff/waxwing_shift_tt_025C_1v80.lib"

[[rebuilt]]
committed = "handoff/spare_islands.tsv"
built     = "build/handoff/spare_islands.tsv"
