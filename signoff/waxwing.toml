# ---------------------------------------------------------------------------
# waxwing.toml : sign-off configuration of the flat level waxwing
# ---------------------------------------------------------------------------
include = "signoff/waxwing.limits.toml"
design  = "design.json"
patience = 3

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
[files]
synth = "build/synth/waxwing.v"
def   = "build/place/waxwing.def"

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
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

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
