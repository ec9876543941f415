# ---------------------------------------------------------------------------
# Makefile : waxwing from RTL to the layout, stage by stage
# ---------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes: each keeps a
# stamp, a hash of its inputs that is rewritten only when it differs.

PROJECT_ROOT := $(abspath .)
BUILD        := $(PROJECT_ROOT)/build
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
THREADS      ?= 8
PYTHON       ?= python3

TOP         := waxwing
FUNC_SDC    := $(PROJECT_ROOT)/constraints/waxwing_func.sdc
# The synthesis files are design.json's list once it holds the top, else
# every file in rtl/, the package first.
RTL_FILES   := $(shell $(PYTHON) flow/rtl_files.py)

# NUM_ENGINES=n synthesizes at another engine count than the RTL's default.
NUM_ENGINES ?=
PARAMETERS  := $(if $(NUM_ENGINES),NUM_ENGINES=$(NUM_ENGINES))

include tools/tools.mk

.PHONY: all
all: place

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------
# $(1) input files, $(2) settings that count as inputs
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# SRAM views
# ---------------------------------------------------------------------------
VIEWS_DIR := $(BUILD)/views
SRAMS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro).lef)
ALL_LEFS  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
             $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)

$(VIEWS_DIR)/inputs.stamp: FORCE
	$(call stamp,flow/macro_views.py,$(PDK_ROOT))

$(VIEWS_DIR)/done: $(VIEWS_DIR)/inputs.stamp
	$(PYTHON) flow/macro_views.py --pdk-root $(PDK_ROOT) --out $(VIEWS_DIR)
	touch $@

.PHONY: views
views: $(VIEWS_DIR)/done

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/macro_views.py,$(PARAMETERS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp $(VIEWS_DIR)/done
	$(call synthesize,$(SYNTH_DIR),$(PARAMETERS))
	$(PYTHON) tools/cell_count.py $(SYNTH_DIR) --label "$(or $(PARAMETERS),RTL default)"

.PHONY: synth
synth: $(SYNTH_NETLIST)

# One synthesis for each engine count, each in its own folder.
SWEEP ?= 3 4 5

$(BUILD)/sweep/inputs.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/macro_views.py)

$(BUILD)/sweep/engines_%/counts.txt: $(BUILD)/sweep/inputs.stamp $(VIEWS_DIR)/done
	$(call synthesize,$(@D),NUM_ENGINES=$*)
	$(PYTHON) tools/cell_count.py $(@D) --label NUM_ENGINES=$*

.PHONY: sweep
sweep: $(foreach count,$(SWEEP),$(BUILD)/sweep/engines_$(count)/counts.txt)
	@cat $^

# The outline from this synthesis; the result is committed.
.PHONY: outline
outline: $(SYNTH_NETLIST)
	$(PYTHON) flow/outline.py --results $(SYNTH_DIR)/results.txt \
	    --source "the synthesis of $(or $(PARAMETERS),the RTL default)" --output flow/outline.mk

# ---------------------------------------------------------------------------
# Floorplan, placement, clock tree and routing
# ---------------------------------------------------------------------------
FLOW_WORK    := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/$(TOP)/base
FLOW_COMMON  := flow/config.mk flow/outline.mk tools/tools.mk $(FUNC_SDC)

FLOORPLAN_INPUTS := $(FLOW_COMMON) $(SYNTH_NETLIST) flow/footprint.tcl flow/notch.tcl flow/pins.tcl flow/macros.tcl \
                    flow/scan_swap.tcl flow/channels.tcl flow/tapcell.tcl flow/pdn.tcl flow/route_layers.tcl
PLACE_INPUTS     := flow/tie_padding.tcl flow/channel_guides.tcl flow/channel_guides_off.tcl flow/logic_regions.tcl \
                    flow/region_buffers.tcl
CTS_INPUTS       := flow/post_cts.tcl
ROUTE_INPUTS     := flow/pre_global_route.tcl

$(FLOW_WORK)/floorplan.stamp: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(FLOORPLAN_INPUTS) $(SRAM_LEFS))
$(FLOW_WORK)/place.stamp: $(FLOW_WORK)/floorplan.stamp FORCE
	$(call stamp,$< $(PLACE_INPUTS))
$(FLOW_WORK)/cts.stamp: $(FLOW_WORK)/place.stamp FORCE
	$(call stamp,$< $(CTS_INPUTS))
$(FLOW_WORK)/route.stamp: $(FLOW_WORK)/cts.stamp FORCE
	$(call stamp,$< $(ROUTE_INPUTS))

# Each stage follows the stamp of its inputs, which takes in the stamp of
# the stage before, so a stage that is redone with the same result leaves
# the later ones alone. The netlist and SDC go straight into the flow's
# results, in place of its own synthesis step.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_WORK)/floorplan.stamp
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_WORK)/place.stamp | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_WORK)/cts.stamp | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_WORK)/route.stamp | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-route

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	$(call write_def,$<,$@)

# The placed design as DEF, where sign-off and the checks read it.
PLACED_DEF := $(BUILD)/place/$(TOP).def

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.def
	mkdir -p $(@D)
	cp $< $@

.PHONY: floorplan place cts route
floorplan: $(FLOW_RESULTS)/2_floorplan.def
place: $(PLACED_DEF)
cts: $(FLOW_RESULTS)/4_cts.def
route: $(FLOW_RESULTS)/5_route.def

# Setup and hold of the placed design at both corners, with ideal clocks.
KIT_LIB        := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIBS      := $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)
SLOW_LIB_FILES := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
FAST_LIB_FILES := $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

.PHONY: place-timing
place-timing: $(FLOW_RESULTS)/3_place.odb
	$(call timing_report,$<,$(BUILD)/timing/place,0)

# The routed design with the built trees, wires estimated from placement.
.PHONY: route-timing
route-timing: $(FLOW_RESULTS)/5_route.odb
	$(call timing_report,$<,$(BUILD)/timing/route,1)

# ---------------------------------------------------------------------------
# Checks of the layout
# ---------------------------------------------------------------------------
# Floorplan and scan targets on the placed design and the flow's settings.
.PHONY: check-floorplan
check-floorplan: $(PLACED_DEF)
	$(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --lefs $(ALL_LEFS) \
	    --config flow/config.mk --outline flow/outline.mk --pdn flow/pdn.tcl

# The same check must refuse a layout with faults of each kind it looks for.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	$(PYTHON) tests/cases/floorplan_bad/run.py

# Constraints and taps of the placed design, before routing.
.PHONY: early
early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# A small picture of the placed design, registers coloured by unit
# (runs/place.png is a copy).
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: picture
picture: $(PLACED_DEF)
	$(PICTURE_PYTHON) flow/placement_picture.py --def $(PLACED_DEF) --lefs $(ALL_LEFS) --png $(BUILD)/place.png

.PHONY: clean
clean:
	rm -rf $(BUILD)/views $(BUILD)/synth $(BUILD)/sweep $(BUILD)/flow $(BUILD)/place $(BUILD)/timing \
	    $(BUILD)/signoff-early $(BUILD)/place.png

# ---------------------------------------------------------------------------
# Model and benches
# ---------------------------------------------------------------------------
.PHONY: model-test cases
model-test:
	$(PYTHON) model/test_model.py

# The case folders are generated and committed; this remakes them.
cases:
	$(PYTHON) tests/cases/generate.py

# Unit benches of the RTL, in their own build folders.
.PHONY: units
units:
	BUILD_DIR=$(BUILD)/units/lane_rx sh tests/units/run_lane_rx.sh
	BUILD_DIR=$(BUILD)/units/echo_detect sh tests/units/run_echo_detect.sh
	BUILD_DIR=$(BUILD)/units/angle_merge sh tests/units/run_angle_merge.sh

# Sign-off of sources and bench: lock, design, bench and mutants.
.PHONY: function
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out $(BUILD)/signoff-function

# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------
# The control outputs must be known in every cycle after reset, with the data
# inputs unknown, in a four-state simulation of the RTL.
FOURSTATE_DIR     := $(BUILD)/fourstate
FOURSTATE_BENCH   := tests/fourstate/waxwing_fourstate_tb.sv
FOURSTATE_THREADS ?= 2

.PHONY: fourstate fourstate-bad
fourstate:
	$(call four_state_run,$(FOURSTATE_DIR)/rtl,$(RTL_FILES) $(FOURSTATE_BENCH))

# The same bench must refuse a point output whose pt_valid has no reset. Only
# the bench's own failure counts, not a build error or a time-out.
FOURSTATE_BAD_FILE := $(FOURSTATE_DIR)/bad/point_out.sv

fourstate-bad:
	mkdir -p $(FOURSTATE_DIR)/bad
	patch -s -o $(FOURSTATE_BAD_FILE) rtl/point_out.sv tests/fourstate/point_out_no_reset.patch
	@status=0; \
	$(call four_state_run,$(FOURSTATE_DIR)/bad,$(patsubst rtl/point_out.sv,$(FOURSTATE_BAD_FILE),$(RTL_FILES)) $(FOURSTATE_BENCH)) \
	    || status=$$?; \
	if [ $$status -eq 1 ]; then echo "FOURSTATE-BAD PASS the bench refused pt_valid without reset"; \
	else echo "FOURSTATE-BAD FAIL the bench did not refuse pt_valid without reset"; exit 1; fi

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
.PHONY: ci
ci:
	$(MAKE) model-test
	$(MAKE) function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) early
