# ---------------------------------------------------------------------------
# config.mk : OpenROAD-flow-scripts settings for waxwing
# ---------------------------------------------------------------------------
# The top Makefile sets PROJECT_ROOT, VIEWS_DIR and SYNTH_NETLIST.

export FLOW_DIR := $(PROJECT_ROOT)/flow
KIT_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAMS    := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export PLATFORM            = sky130hd
export DESIGN_NAME         = waxwing
export DESIGN_NICKNAME     = waxwing
export VERILOG_FILES       = $(SYNTH_NETLIST)
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/waxwing_func.sdc
export WAXWING_SDC         = $(SDC_FILE)

# scan_en stays free in the flow's timing (see the SDC), so that repair
# builds its buffer tree and pads the shift paths for hold.
export FLOW_SCAN_ENABLE_FREE = 1

# ---------------------------------------------------------------------------
# Views and corners
# ---------------------------------------------------------------------------
# The SRAM views are the run-time copies of flow/macro_views.py. They have a
# typical Liberty only, which serves both corners under the SDC's derate.
SRAM_LIBS := $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)

export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS         = slow fast

# Wire estimates fitted to sign-off's extraction, and the kit's max-RC rules
# for the flow's own final extraction.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export RCX_RULES             = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export SLOW_LIB_FILES  = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES  = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
include $(FLOW_DIR)/outline.mk

# The floorplan step would otherwise repair setup on wire-load estimates
# before any cell is placed (run 24: 183 ns missed, 3,053 buffers added),
# so it only takes out synthesis's buffers.
export REMOVE_ABC_BUFFERS  = 1

export FOOTPRINT_TCL       = $(FLOW_DIR)/footprint.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/channels.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4
export FASTROUTE_TCL         = $(FLOW_DIR)/route_layers.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY                = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/logic_regions.tcl
export PRE_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/channel_guides.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/post_global_place.tcl
export GPL_ROUTABILITY_DRIVEN       = 0
export GPL_TIMING_DRIVEN            = 1
export POST_RESIZE_TCL              = $(FLOW_DIR)/region_buffers.tcl
export PRE_DETAIL_PLACE_TCL         = $(FLOW_DIR)/tie_padding.tcl

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
include $(FLOW_DIR)/clock_cells.mk
include $(PROJECT_ROOT)/tools/clock_tree.mk
include $(PROJECT_ROOT)/tools/repair.mk
export SKIP_CTS_REPAIR_TIMING = 1
# Setup repair changes no clock tree (the skew bound of the tree's options)
export SKIP_LAST_GASP         = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
# The ECO stage pads hold again on extracted wires to 0.05 ns, so the tree
# stage's margin covers only the change from estimates (run 45: +0.057 ns
# at sign-off). At 0.15 ns the tree and route stages took 4,012 hold
# buffers in run 68, at 0.10 ns 2,802 in run 77.
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# The repair after global routing can leave a few gcell edges over (3,442
# of 3.9 million tracks in run 20), which stopped the flow although the
# detailed router clears such overflow. The route is accepted with it, and
# any violation that the detailed router leaves fails CI.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# No repair on the global route's estimates. It sized all cells together
# for slack and area (run 80: 9,660 cells, +0.4% area, for 6 failing ends)
# and padded hold past its margin; the ECO stage repairs slew, setup and
# hold on extracted wires instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# ---------------------------------------------------------------------------
# Streaming
# ---------------------------------------------------------------------------
# Filler cells only: sign-off's decks read no metal fill.
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
export USE_FILL       = 0

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# The clock muxes select a clock ahead of the port delays' reference pins,
# where report_checks -from does not end.
export SKIP_REPORT_METRICS = 1
