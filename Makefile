# ---------------------------------------------------------------------------
# Makefile : waxwing from RTL to the layout, stage by stage
# ---------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes: each keeps a
# stamp, a hash of its inputs that is rewritten only when it differs.

PROJECT_ROOT := $(abspath .)
BUILD        ?= $(PROJECT_ROOT)/build
PDK_ROOT     ?= /opt/pdk
export PDK_ROOT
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
include flow/clock_cells.mk

.PHONY: all
all: place

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------
# $(1) input files, $(2) settings that count as inputs
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	    cmp -s $$new $@ && rm -f $$new || mv $$new $@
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

.PHONY: macro-views
macro-views: $(VIEWS_DIR)/done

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
FLOW_COMMON  := flow/config.mk flow/outline.mk flow/clock_cells.mk tools/clock_tree.mk tools/repair.mk flow/layer_rc.tcl tools/tools.mk $(FUNC_SDC)

FLOORPLAN_INPUTS := $(FLOW_COMMON) $(SYNTH_NETLIST) flow/footprint.tcl flow/notch.tcl flow/pins.tcl flow/macros.tcl \
                    flow/scan_swap.tcl flow/channels.tcl flow/tapcell.tcl flow/pdn.tcl flow/route_layers.tcl
PLACE_INPUTS     := flow/tie_padding.tcl flow/channel_guides.tcl flow/channel_guides_off.tcl flow/logic_regions.tcl \
                    flow/region_buffers.tcl flow/post_global_place.tcl flow/capture_registers.tcl flow/scan_stitch.tcl
CTS_INPUTS       := flow/pre_cts.tcl flow/post_cts.tcl flow/clock_buffers.tcl flow/test_clock_delay.tcl
ROUTE_INPUTS     := flow/pre_global_route.tcl flow/post_global_route.tcl
FINISH_INPUTS    := flow/gds_pins.py

$(FLOW_WORK)/floorplan.stamp: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(FLOORPLAN_INPUTS) $(SRAM_LEFS))
$(FLOW_WORK)/place.stamp: $(FLOW_WORK)/floorplan.stamp FORCE
	$(call stamp,$< $(PLACE_INPUTS))
$(FLOW_WORK)/cts.stamp: $(FLOW_WORK)/place.stamp FORCE
	$(call stamp,$< $(CTS_INPUTS))
$(FLOW_WORK)/route.stamp: $(FLOW_WORK)/cts.stamp FORCE
	$(call stamp,$< $(ROUTE_INPUTS))
$(FLOW_WORK)/finish.stamp: $(FLOW_WORK)/route.stamp FORCE
	$(call stamp,$< $(FINISH_INPUTS))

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

$(FLOW_RESULTS)/6_final.odb: $(FLOW_WORK)/finish.stamp | $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	$(call write_def,$<,$@)

# The placed design as DEF, where sign-off and the checks read it.
PLACED_DEF := $(BUILD)/place/$(TOP).def

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.def
	mkdir -p $(@D)
	cp $< $@

# The routed design as sign-off reads it, from the ECO stage below: DEF,
# netlist and a GDS whose pin shapes are also drawn metal, the datatype that
# the DRC deck reads.
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds

.PHONY: floorplan place cts route final
floorplan: $(FLOW_RESULTS)/2_floorplan.def
place: $(PLACED_DEF)
cts: $(FLOW_RESULTS)/4_cts.def
route: $(FLOW_RESULTS)/5_route.def
final: $(FINAL_DEF)

# Setup and hold of the placed design at both corners, with ideal clocks.
KIT_LIB        := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIBS      := $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)
SLOW_LIB_FILES := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
FAST_LIB_FILES := $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# The kit's extraction rules, as sign-off takes them: max RC with the slow
# corner and min RC with the fast one.
RCX_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_MAX       := $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RCX_MIN       := $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre

.PHONY: place-timing
place-timing: $(FLOW_RESULTS)/3_place.odb
	$(call timing_report,$<,$(BUILD)/timing/place,0)

# The routed design with the built trees, wires estimated from placement.
.PHONY: route-timing
route-timing: $(FLOW_RESULTS)/5_route.odb
	$(call timing_report,$<,$(BUILD)/timing/route,1)

# A clock tree built on the placed design with the planned trunk (TRUNK=1)
# or without it, with the flow's cells or the builder's own (BUF_LIST=),
# and further options of the builder (TRIAL_OPTIONS), in TRIAL_NAME.
TRUNK         ?= 0
BUF_LIST      ?= $(CTS_BUF_LIST)
TRIAL_PLACE   ?= $(FLOW_RESULTS)/3_place.odb
TRIAL_OPTIONS ?=
TRIAL_NAME    ?= trunk$(TRUNK)$(if $(BUF_LIST),,_own)

.PHONY: clock-trial
clock-trial:
	$(call clock_trial,$(BUILD)/clock-trial/$(TRIAL_NAME),$(TRIAL_PLACE),$(TRUNK),$(BUF_LIST),$(TRIAL_OPTIONS))

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------
# Last repairs on the routed layout in three rounds: slew and load, setup and
# hold in both modes at three corners, then an incremental route. Each round
# starts from parasitics extracted as sign-off extracts them, each later one
# from those of the round before, and only the second recovers area. The
# third repairs what the second's estimates missed: in run 35 the recovered
# layout's extraction read two nets over the slew limit that the second
# round's repair, on its estimates of the changed nets, had left. The
# layout it starts from is never built from here. The stream goes through
# the flow's own final report and merge, as variant eco.
ECO_INPUT         ?= $(FLOW_RESULTS)/6_final.odb
ECO_DIR           := $(BUILD)/eco
ECO_THREADS       ?= $(THREADS)
ECO_WORK          := $(ECO_DIR)/flow
ECO_RESULTS       := $(ECO_WORK)/results/sky130hd/$(TOP)/eco
ECO_SCRIPTS       := tools/repair.mk flow/eco.tcl flow/eco_session.tcl flow/eco_recovery.tcl flow/eco_extract.tcl flow/eco_figures.tcl \
                     flow/pre_global_route.tcl flow/tie_padding.tcl flow/layer_rc.tcl \
                     $(FUNC_SDC) constraints/waxwing_shift.sdc tools/tools.mk
TYPICAL_LIB_FILES := $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)

$(ECO_DIR)/input.stamp: FORCE
	$(call need_database,$(ECO_INPUT))
	$(call stamp,$(ECO_INPUT))

$(ECO_DIR)/before/done: $(ECO_DIR)/input.stamp $(VIEWS_DIR)/done
	mkdir -p $(@D)
	$(call write_def,$(ECO_INPUT),$(@D)/input.def)
	$(call eco_extract,$(@D)/input.def,$(@D))
	rm -f $(@D)/input.def
	touch $@

$(ECO_DIR)/round.stamp: $(ECO_DIR)/input.stamp FORCE
	$(call stamp,$< $(ECO_SCRIPTS))

$(ECO_DIR)/round1/$(TOP).odb: $(ECO_DIR)/round.stamp $(ECO_DIR)/before/done
	$(call eco_session,flow/eco.tcl,$(ECO_INPUT),$(ECO_DIR)/before,$(@D))

$(ECO_DIR)/round1/parasitics/done: $(ECO_DIR)/round1/$(TOP).odb
	$(call eco_extract,$(ECO_DIR)/round1/$(TOP).def,$(@D))
	touch $@

$(ECO_DIR)/round2/$(TOP).odb: $(ECO_DIR)/round1/parasitics/done
	$(call eco_session,flow/eco.tcl,$(ECO_DIR)/round1/$(TOP).odb,$(ECO_DIR)/round1/parasitics,$(@D),1)

$(ECO_DIR)/round2/parasitics/done: $(ECO_DIR)/round2/$(TOP).odb
	$(call eco_extract,$(ECO_DIR)/round2/$(TOP).def,$(@D))
	touch $@

# The third round is the last, whose changes no later extraction reads.
$(ECO_DIR)/round3/$(TOP).odb: private export ECO_LAST_ROUND = 1
$(ECO_DIR)/round3/$(TOP).odb: $(ECO_DIR)/round2/parasitics/done
	$(call eco_session,flow/eco.tcl,$(ECO_DIR)/round2/$(TOP).odb,$(ECO_DIR)/round2/parasitics,$(@D))

# The stream's pin shapes are drawn as $(FINAL_GDS) has them.
$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/round3/$(TOP).odb
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_DIR)/round3/$(TOP).odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_DIR)/round3/$(TOP).sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call eco_stream,$(ECO_WORK))
	cp $(addprefix $(ECO_DIR)/round3/$(TOP),.odb .def .v .sdc _shift.sdc) $(ECO_DIR)/
	$(PICTURE_PYTHON) flow/gds_pins.py --input $(ECO_RESULTS)/6_final.gds --output $@

$(ECO_DIR)/after/done: $(ECO_DIR)/$(TOP).gds
	$(call eco_extract,$(ECO_DIR)/$(TOP).def,$(@D))
	$(call eco_session,flow/eco_figures.tcl,$(ECO_DIR)/$(TOP).odb,$(@D),$(@D))
	touch $@

.PHONY: eco
eco: $(ECO_DIR)/after/done

# ---------------------------------------------------------------------------
# Spare islands
# ---------------------------------------------------------------------------
# Spare islands go into the ECO stage's routed layout on free sites only:
# no cell moves and no design net changes its pins. Only the tie nets are
# routed, with the clock wires held, and the log lists every design net
# whose wires the router changed, clock nets first. In run 57 the plain
# route after the held one moved the wires of two clock nets to clear two
# spacing faults beside tie wires; the clock figures are measured on the
# result by make clock-check and sign-off.
SPARE_DIR        := $(BUILD)/spares
SPARE_LAYOUT_DIR := $(SPARE_DIR)/layout
SPARE_WORK       := $(SPARE_DIR)/flow
SPARE_RESULTS    := $(SPARE_WORK)/results/sky130hd/$(TOP)/eco
SPARE_SCRIPTS    := flow/spare_plan.py flow/utilization.py flow/check_floorplan.py flow/eco_spares.tcl \
                    flow/eco_session.tcl flow/eco_wire_changes.py flow/pre_global_route.tcl flow/tie_padding.tcl \
                    flow/layer_rc.tcl $(FUNC_SDC) constraints/waxwing_shift.sdc tools/tools.mk

$(SPARE_DIR)/layout.stamp: FORCE | $(ECO_DIR)/after/done
	$(call stamp,$(ECO_DIR)/$(TOP).odb $(ECO_DIR)/$(TOP).def \
	    $(foreach corner,ss ff tt,$(ECO_DIR)/after/$(corner).spef) $(SPARE_SCRIPTS))

$(SPARE_LAYOUT_DIR)/$(TOP).odb: export ECO_EDITS = $(SPARE_LAYOUT_DIR)/spares.tcl
$(SPARE_LAYOUT_DIR)/$(TOP).odb: $(SPARE_DIR)/layout.stamp
	mkdir -p $(@D)
	$(PYTHON) flow/spare_plan.py --def $(ECO_DIR)/$(TOP).def --lefs $(ALL_LEFS) \
	    --tcl $(SPARE_LAYOUT_DIR)/spares.tcl --report $(SPARE_LAYOUT_DIR)/plan.txt
	$(call eco_session,flow/eco_spares.tcl,$(ECO_DIR)/$(TOP).odb,$(ECO_DIR)/after,$(@D))
	$(PYTHON) flow/eco_wire_changes.py --start $(ECO_DIR)/$(TOP).def --final $(@D)/$(TOP).def \
	    --report $(@D)/wire_changes.txt

$(SPARE_DIR)/$(TOP).gds: $(SPARE_LAYOUT_DIR)/$(TOP).odb
	mkdir -p $(SPARE_RESULTS)
	cp $(SPARE_LAYOUT_DIR)/$(TOP).odb $(SPARE_RESULTS)/6_1_fill.odb
	cp $(SPARE_LAYOUT_DIR)/$(TOP).sdc $(SPARE_RESULTS)/6_1_fill.sdc
	$(call eco_stream,$(SPARE_WORK))
	cp $(addprefix $(SPARE_LAYOUT_DIR)/$(TOP),.odb .def .v .sdc _shift.sdc) $(SPARE_DIR)/
	$(PICTURE_PYTHON) flow/gds_pins.py --input $(SPARE_RESULTS)/6_final.gds --output $@

$(SPARE_DIR)/after/done: $(SPARE_DIR)/$(TOP).gds
	$(call eco_extract,$(SPARE_DIR)/$(TOP).def,$(@D))
	$(call eco_session,flow/eco_figures.tcl,$(SPARE_DIR)/$(TOP).odb,$(@D),$(@D))
	touch $@

.PHONY: spares
spares: $(SPARE_DIR)/after/done

# ---------------------------------------------------------------------------
# Final layout
# ---------------------------------------------------------------------------
# The ECO stage's layout is the final one; the flow's routed database is
# built for it first.
$(ECO_DIR)/input.stamp: | $(ECO_INPUT)

$(FINAL_DEF): $(ECO_DIR)/$(TOP).gds
	mkdir -p $(@D)
	cp $(ECO_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).v $(ECO_DIR)/$(TOP).sdc $(@D)/
	cp $(ECO_DIR)/$(TOP).gds $(FINAL_GDS)

$(FINAL_DIR)/$(TOP).v: $(FINAL_DEF) ;

# ---------------------------------------------------------------------------
# Release
# ---------------------------------------------------------------------------
# The own checks, the hand-off views and make signoff read the release's
# layout, the spare stage's. LAYOUT=eco names the ECO stage's layout without
# the spares, which CI reads, since CI does not run the spare stage.
LAYOUT ?= spares

ifeq ($(LAYOUT),spares)
RELEASE_DIR     := $(SPARE_DIR)
RELEASE_DEF     := $(SPARE_DIR)/$(TOP).def
RELEASE_GDS     := $(SPARE_DIR)/$(TOP).gds
RELEASE_NETLIST := $(SPARE_DIR)/$(TOP).v
SIGNOFF_VARS    :=
else ifeq ($(LAYOUT),eco)
RELEASE_DIR     := $(ECO_DIR)
RELEASE_DEF     := $(FINAL_DEF)
RELEASE_GDS     := $(FINAL_GDS)
RELEASE_NETLIST := $(FINAL_DIR)/$(TOP).v
SIGNOFF_VARS    := -D layout=build/final
else
$(error LAYOUT must be spares or eco)
endif
SIGNOFF_NAME          := $(TOP)
SIGNOFF_CONFIG        := signoff/$(SIGNOFF_NAME).toml
CHECK_RTL_FILES       := $(RTL_FILES)
CHECK_SYNTH_DIR       := $(SYNTH_DIR)
CHECK_SYNTH_NETLIST   := $(CHECK_SYNTH_DIR)/$(TOP).v
HANDOFF_DIR           := $(BUILD)/handoff
HANDOFF_COMMITTED_DIR := handoff

$(SPARE_DIR)/$(TOP).def $(SPARE_DIR)/$(TOP).v: $(SPARE_DIR)/$(TOP).gds ;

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

# A small picture of the routed design, registers coloured by unit
# (runs/layout.png is a copy).
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: picture
picture: $(RELEASE_DEF)
	$(PICTURE_PYTHON) flow/placement_picture.py --def $(RELEASE_DEF) --lefs $(ALL_LEFS) --png $(BUILD)/layout.png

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
	BUILD_DIR=$(BUILD)/units/fit_engine sh tests/units/run_fit_engine.sh
	BUILD_DIR=$(BUILD)/units/angle_merge sh tests/units/run_angle_merge.sh
	BUILD_DIR=$(BUILD)/units/underflow_flag sh tests/units/run_underflow_flag.sh
	$(MAKE) lane-timing

# The shot timestamp's cycle and the words that a lane writes after its
# clock restarts, exactly. The bench must refuse two copies of the RTL: a
# detector that stamps the shot in the pop cycle, and a lane without its
# write stage, which holds one word over a clock stop. Only the bench's own
# failure counts.
LANE_TIMING_BAD := $(BUILD)/units/lane_timing_bad

.PHONY: lane-timing lane-timing-bad
lane-timing:
	BUILD_DIR=$(BUILD)/units/lane_timing sh tests/units/run_lane_timing.sh

lane-timing-bad:
	rm -rf $(LANE_TIMING_BAD)
	mkdir -p $(LANE_TIMING_BAD)
	cp -r rtl $(LANE_TIMING_BAD)/stamp_early
	sed -i 's/record_time        <= time_now;/record_time        <= time_now - 1;/' $(LANE_TIMING_BAD)/stamp_early/echo_detect.sv
	grep -q 'record_time        <= time_now - 1;' $(LANE_TIMING_BAD)/stamp_early/echo_detect.sv
	cp -r rtl $(LANE_TIMING_BAD)/one_held
	sed -i 's/\.capture_word     (capture_word),/.capture_word     ({lane_data[15:14], lane_data[11:0]}),/' $(LANE_TIMING_BAD)/one_held/lane_rx.sv
	grep -q 'capture_word     ({lane_data' $(LANE_TIMING_BAD)/one_held/lane_rx.sv
	@status=0; \
	verdict=$$(LANE_TIMING_RTL=$(LANE_TIMING_BAD)/stamp_early BUILD_DIR=$(LANE_TIMING_BAD)/stamp_early_run sh tests/units/run_lane_timing.sh); \
	result=$$?; echo "stamp_early: $$verdict"; \
	case "$$result:$$verdict" in "1:LANE-TIMING FAIL "*"shot timestamp"*) ;; *) status=1 ;; esac; \
	verdict=$$(LANE_TIMING_RTL=$(LANE_TIMING_BAD)/one_held BUILD_DIR=$(LANE_TIMING_BAD)/one_held_run sh tests/units/run_lane_timing.sh); \
	result=$$?; echo "one_held: $$verdict"; \
	case "$$result:$$verdict" in "1:LANE-TIMING FAIL "*"restart edge"*) ;; *) status=1 ;; esac; \
	if [ $$status -eq 0 ]; then echo "LANE-TIMING-BAD PASS both bad inputs refused"; \
	else echo "LANE-TIMING-BAD FAIL a bad input was not refused by its own check"; exit 1; fi

# The top-level bench at NUM_ENGINES = 1, which sign-off's bench cannot set:
# windows that run past their record's end, each followed by a record whose
# windows go to the same bank. It must refuse two copies of the RTL: a bank
# queue that counts the BASELINE groups of such a window as unwritten, and
# a detector that writes those groups again instead of the end flag.
SINGLE_ENGINE_BAD     := $(BUILD)/units/single_engine_bad
SINGLE_ENGINE_PATCHES := bank_room_fill_counted cut_window_filled

.PHONY: single-engine single-engine-bad
single-engine:
	BUILD_DIR=$(BUILD)/units/single_engine sh tests/units/run_single_engine.sh

single-engine-bad:
	rm -rf $(SINGLE_ENGINE_BAD)
	@status=0; \
	for bad in $(SINGLE_ENGINE_PATCHES); do \
	    mkdir -p $(SINGLE_ENGINE_BAD)/$$bad; \
	    cp -r rtl $(SINGLE_ENGINE_BAD)/$$bad/rtl; \
	    patch -s -p0 -d $(SINGLE_ENGINE_BAD)/$$bad/rtl < tests/units/$$bad.patch || { status=1; continue; }; \
	    result=0; \
	    verdict=$$(RTL_DIR=$(SINGLE_ENGINE_BAD)/$$bad/rtl BUILD_DIR=$(SINGLE_ENGINE_BAD)/$$bad/run \
	        sh tests/units/run_single_engine.sh) || result=$$?; \
	    echo "$$bad: $$verdict"; \
	    case "$$result:$$verdict" in "1:SINGLE-ENGINE FAIL "*) ;; *) status=1 ;; esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "SINGLE-ENGINE-BAD PASS both bad copies refused"; \
	else echo "SINGLE-ENGINE-BAD FAIL a bad copy was not refused by the bench"; exit 1; fi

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
	$(call four_state_run,$(FOURSTATE_DIR)/rtl,$(CHECK_RTL_FILES) $(FOURSTATE_BENCH))

# The same bench must refuse a point output whose pt_valid has no reset. Only
# the bench's own failure counts, not a build error or a time-out.
FOURSTATE_BAD_FILE := $(FOURSTATE_DIR)/bad/point_out.sv

CHECK_POINT_OUT := $(filter %/point_out.sv rtl/point_out.sv,$(CHECK_RTL_FILES))

fourstate-bad:
	mkdir -p $(FOURSTATE_DIR)/bad
	patch -s -o $(FOURSTATE_BAD_FILE) $(CHECK_POINT_OUT) tests/fourstate/point_out_no_reset.patch
	@status=0; \
	$(call four_state_run,$(FOURSTATE_DIR)/bad,$(patsubst $(CHECK_POINT_OUT),$(FOURSTATE_BAD_FILE),$(CHECK_RTL_FILES)) $(FOURSTATE_BENCH)) \
	    || status=$$?; \
	if [ $$status -eq 1 ]; then echo "FOURSTATE-BAD PASS the bench refused pt_valid without reset"; \
	else echo "FOURSTATE-BAD FAIL the bench did not refuse pt_valid without reset"; exit 1; fi

# ---------------------------------------------------------------------------
# Clock trees, Gray pointer buses and utilization
# ---------------------------------------------------------------------------
# The specification's layout figures that sign-off does not measure, on
# DATABASE, in one router session for each corner. A figure over its limit
# fails unless signoff/pending has a row for its check (clock_tree,
# gray_buses, utilization). SPEF_SLOW and SPEF_FAST replace the extraction.
# The ECO stage's own layout is read with that stage's extraction, whose
# timing equals sign-off's: the router's extraction read run 43's core
# skew at ss 0.067 ns smaller (0.661 against 0.728 ns).
DATABASE      ?= $(RELEASE_DIR)/$(TOP).odb
ECO_LAYOUT     = $(firstword $(foreach folder,$(ECO_DIR) $(SPARE_DIR),\
                     $(if $(filter $(abspath $(folder)/$(TOP).odb),$(abspath $(DATABASE))),$(folder))))
SPEF_SLOW     ?= $(if $(ECO_LAYOUT),$(ECO_LAYOUT)/after/ss.spef)
SPEF_FAST     ?= $(if $(ECO_LAYOUT),$(ECO_LAYOUT)/after/ff.spef)
CHECK_THREADS ?= 4
CHECKS        := $(BUILD)/checks
LAYOUT_NAME    = $(basename $(notdir $(DATABASE)))
JUDGE         := $(PYTHON) flow/judge_figures.py --pending signoff/pending

# A missing layout fails the check; it is never built from here.
define need_database
	@test -f $(1) || { echo "no layout at $(1)"; exit 1; }
endef

.PHONY: clock-check gray-check utilization
clock-check: $(VIEWS_DIR)/done
	$(call need_database,$(DATABASE))
	@for spef in $(SPEF_SLOW) $(SPEF_FAST); do test -f $$spef || { echo "no parasitics at $$spef"; exit 1; }; done
	$(call layout_figures,flow/clock_report.tcl,$(DATABASE),ss,$(CHECKS)/clock/$(LAYOUT_NAME),$(SPEF_SLOW))
	$(call layout_figures,flow/clock_report.tcl,$(DATABASE),ff,$(CHECKS)/clock/$(LAYOUT_NAME),$(SPEF_FAST))
	$(JUDGE) $(CHECKS)/clock/$(LAYOUT_NAME)/ss.tsv $(CHECKS)/clock/$(LAYOUT_NAME)/ff.tsv

gray-check: $(VIEWS_DIR)/done
	$(call need_database,$(DATABASE))
	@for spef in $(SPEF_SLOW) $(SPEF_FAST); do test -f $$spef || { echo "no parasitics at $$spef"; exit 1; }; done
	$(call layout_figures,flow/gray_report.tcl,$(DATABASE),ss,$(CHECKS)/gray/$(LAYOUT_NAME),$(SPEF_SLOW))
	$(call layout_figures,flow/gray_report.tcl,$(DATABASE),ff,$(CHECKS)/gray/$(LAYOUT_NAME),$(SPEF_FAST))
	$(JUDGE) $(CHECKS)/gray/$(LAYOUT_NAME)/ss.tsv $(CHECKS)/gray/$(LAYOUT_NAME)/ff.tsv

# A database is written out as DEF first; a DEF is read as it is.
UTILIZATION_DIR = $(CHECKS)/utilization/$(LAYOUT_NAME)
UTILIZATION_DEF = $(if $(filter %.def,$(DATABASE)),$(DATABASE),$(UTILIZATION_DIR)/layout.def)

utilization: $(VIEWS_DIR)/done
	$(call need_database,$(DATABASE))
	mkdir -p $(UTILIZATION_DIR)
	rm -f $(UTILIZATION_DIR)/figures.tsv
	$(if $(filter %.def,$(DATABASE)),,$(call write_def,$(DATABASE),$(UTILIZATION_DEF)))
	$(PYTHON) flow/utilization.py --def $(UTILIZATION_DEF) --lefs $(ALL_LEFS) \
	    --outline flow/outline.mk --figures $(UTILIZATION_DIR)/figures.tsv
	$(JUDGE) $(UTILIZATION_DIR)/figures.tsv

# Each check must fail on a bad input made at run time: a chain of delay
# cells on one leaf net of lane_clk0, or on one bit of lane 1's write
# pointer, and an L at 50% with one cell grown to 1 mm square. Only the named
# figure over its limit counts, not a session that stops.
.PHONY: clock-check-bad gray-check-bad utilization-bad
clock-check-bad: $(VIEWS_DIR)/done
	$(call need_database,$(DATABASE))
	$(call edit_layout,tests/layout_bad/clock_delay.tcl,$(DATABASE),$(CHECKS)/clock-bad/delayed.odb)
	$(call layout_figures,flow/clock_report.tcl,$(CHECKS)/clock-bad/delayed.odb,ss,$(CHECKS)/clock-bad)
	rm -f $(CHECKS)/clock-bad/delayed.odb
	$(JUDGE) --expect-over 'clock_tree:ss:lane_clk0:skew_ns' $(CHECKS)/clock-bad/ss.tsv

gray-check-bad: $(VIEWS_DIR)/done
	$(call need_database,$(DATABASE))
	$(call edit_layout,tests/layout_bad/gray_delay.tcl,$(DATABASE),$(CHECKS)/gray-bad/delayed.odb)
	$(call layout_figures,flow/gray_report.tcl,$(CHECKS)/gray-bad/delayed.odb,ss,$(CHECKS)/gray-bad)
	rm -f $(CHECKS)/gray-bad/delayed.odb
	$(JUDGE) --expect-over 'gray_buses:ss:lane1:write_pointer:spread_ns' \
	    --expect-over 'gray_buses:ss:lane1:write_pointer:launch_ns' $(CHECKS)/gray-bad/ss.tsv

# The clean L must pass and the inflated one fail, whatever is pending.
UTILIZATION_BAD := $(CHECKS)/utilization-bad

utilization-bad: $(VIEWS_DIR)/done
	$(PYTHON) tests/layout_bad/utilization_case.py --lefs $(ALL_LEFS) --outline flow/outline.mk --out $(UTILIZATION_BAD)
	for case in good bad; do \
	    $(PYTHON) flow/utilization.py --def $(UTILIZATION_BAD)/$$case.def --lefs $(ALL_LEFS) $(UTILIZATION_BAD)/inflated.lef \
	        --outline flow/outline.mk --figures $(UTILIZATION_BAD)/$$case.tsv || exit 1; \
	done
	$(PYTHON) flow/judge_figures.py --pending '' $(UTILIZATION_BAD)/good.tsv
	$(PYTHON) flow/judge_figures.py --expect-over utilization:pct $(UTILIZATION_BAD)/bad.tsv

# ---------------------------------------------------------------------------
# Spare islands
# ---------------------------------------------------------------------------
# The islands on the release's routed DEF: each island's mix, the reach of
# every design cell, the tie-off, no spare pin on a design net and no
# register outside the chains without the spare prefix. The bad DEF has one
# island short of a NAND2, one spare flop renamed, one spare input on a
# design net and the islands of the southwest corner removed, and each of
# those figures must fail.
SPARE_CHECK_DIR := $(CHECKS)/spares
SPARE_DEF       ?= $(SPARE_DIR)/$(TOP).def

.PHONY: spare-check spare-check-bad
spare-check: $(VIEWS_DIR)/done
	$(call need_database,$(SPARE_DEF))
	mkdir -p $(SPARE_CHECK_DIR)/good
	rm -f $(SPARE_CHECK_DIR)/good/figures.tsv
	$(PYTHON) flow/spare_check.py --def $(SPARE_DEF) --lefs $(ALL_LEFS) --figures $(SPARE_CHECK_DIR)/good/figures.tsv \
	    --map $(SPARE_CHECK_DIR)/good/spare_islands.tsv
	$(JUDGE) $(SPARE_CHECK_DIR)/good/figures.tsv

spare-check-bad: $(VIEWS_DIR)/done
	$(call need_database,$(SPARE_DEF))
	mkdir -p $(SPARE_CHECK_DIR)/bad
	rm -f $(SPARE_CHECK_DIR)/bad/figures.tsv
	$(PYTHON) tests/layout_bad/spare_damage.py --def $(SPARE_DEF) --output $(SPARE_CHECK_DIR)/bad/damaged.def
	$(PYTHON) flow/spare_check.py --def $(SPARE_CHECK_DIR)/bad/damaged.def --lefs $(ALL_LEFS) \
	    --figures $(SPARE_CHECK_DIR)/bad/figures.tsv
	rm -f $(SPARE_CHECK_DIR)/bad/damaged.def
	$(PYTHON) flow/judge_figures.py --expect-over spare:incomplete_islands --expect-over spare:cells_out_of_reach \
	    --expect-over spare:pins_on_design_nets --expect-over spare:registers_outside_chains_unnamed \
	    --expect-over spare:untied_inputs $(SPARE_CHECK_DIR)/bad/figures.tsv

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# Every chain of the routed netlist is traced from scan_in to scan_out and
# compared with the chains that the stitch reported, then shifted in mode
# shift in the simulator against the reported lengths. A missing netlist or
# report fails; neither is built from here.
SCAN_DIR     := $(BUILD)/scan
SCAN_NETLIST ?= $(RELEASE_NETLIST)
SCAN_CHAINS  ?= $(FLOW_RESULTS)/scan_chains.tsv
SCAN_THREADS ?= 3
SCAN_MODELS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                $(foreach macro,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(macro).v)
SCAN_TRACE    = $(PYTHON) tests/scan/trace_chains.py --chains $(SCAN_CHAINS) --models $(SCAN_MODELS) \
                $(if $(filter spares,$(LAYOUT)),--spare-prefix spare_)

define need_scan_inputs
	@test -f $(SCAN_NETLIST) || { echo "no routed netlist at $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "no chain report at $(SCAN_CHAINS)"; exit 1; }
endef

.PHONY: scan-shift scan-shift-bad
scan-shift:
	$(need_scan_inputs)
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/good
	$(call scan_shift_run,$(SCAN_DIR)/good,$(SCAN_NETLIST))

# The trace and the shift must each refuse two copies of the netlist. In the
# first, two neighbours of chain 2 have swapped scan inputs, so that one
# register drops out. In the second, one reset bypass mux has its select tied
# low, so that its synchronizer's output reaches a reset pin in the shift,
# and the bench must report a watched reset net that moved or was not held
# high. Where the synchronizer's first stage holds no reset and sits in no
# chain (run 80), that net stays unknown and never moves. Only their own
# failure counts, not a crash or a time-out.
SCAN_BAD_NETLIST  := $(SCAN_DIR)/bad/$(TOP).v
SCAN_HELD_NETLIST := $(SCAN_DIR)/held/$(TOP).v

scan-shift-bad:
	$(need_scan_inputs)
	mkdir -p $(SCAN_DIR)/bad
	$(PYTHON) tests/scan/swap_neighbours.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --output $(SCAN_BAD_NETLIST)
	@trace=0; simulation=0; \
	$(SCAN_TRACE) --netlist $(SCAN_BAD_NETLIST) --out $(SCAN_DIR)/bad > $(SCAN_DIR)/bad/trace.log || trace=$$?; \
	grep -E '^(FAIL|SCAN-TRACE)' $(SCAN_DIR)/bad/trace.log; \
	$(call scan_shift_run,$(SCAN_DIR)/bad,$(SCAN_BAD_NETLIST)) || simulation=$$?; \
	if [ $$trace -eq 1 ] && [ $$simulation -eq 1 ]; then echo "SCAN-SHIFT-BAD PASS the trace and the shift refused the swapped neighbours"; \
	else echo "SCAN-SHIFT-BAD FAIL trace exit $$trace, shift exit $$simulation, 1 expected of each"; exit 1; fi
	mkdir -p $(SCAN_DIR)/held
	$(PYTHON) tests/scan/hold_reset_bypass.py --netlist $(SCAN_NETLIST) --output $(SCAN_HELD_NETLIST)
	@trace=0; simulation=0; watch=silent; \
	$(SCAN_TRACE) --netlist $(SCAN_HELD_NETLIST) --out $(SCAN_DIR)/held > $(SCAN_DIR)/held/trace.log || trace=$$?; \
	grep -E '^(FAIL|SCAN-TRACE)' $(SCAN_DIR)/held/trace.log; \
	$(call scan_shift_run,$(SCAN_DIR)/held,$(SCAN_HELD_NETLIST)) || simulation=$$?; \
	grep -qE '^SCAN-SHIFT reset nets (moved [1-9]|not high)' $(SCAN_DIR)/held/sim.log && watch=fired; \
	if [ $$trace -eq 1 ] && [ $$simulation -eq 1 ] && [ $$watch = fired ]; then echo "SCAN-SHIFT-BAD PASS the trace and the reset watch refused the held reset bypass"; \
	else echo "SCAN-SHIFT-BAD FAIL trace exit $$trace, shift exit $$simulation, reset watch $$watch, 1 expected of each and a reset net that moved or was not high"; exit 1; fi

# ---------------------------------------------------------------------------
# Bench in the simulator, and coverage
# ---------------------------------------------------------------------------
# Every run of the top-level bench in the four-state simulator, with each
# run's verdict in build/bench-sim/results.txt.
.PHONY: bench-sim coverage
bench-sim:
	$(call simulate_bench,$(BUILD)/bench-sim)

# Line and branch coverage of all bench runs together
coverage:
	signoff run signoff/$(TOP).toml --only coverage --out $(BUILD)/signoff-coverage

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# The flow's last netlist against the RTL, or NETLIST=path. The stages of
# the synthesis guide the proof.
NETLIST         ?= $(RELEASE_NETLIST)
EQUIVALENCE_DIR := $(BUILD)/equivalence


.PHONY: equivalence equivalence-synth equivalence-bad
# The release's RTL and synthesis stages guide the proof; private, so that
# no prerequisite is built with them.
equivalence equivalence-synth equivalence-bad: private RTL_FILES = $(CHECK_RTL_FILES)
equivalence equivalence-synth equivalence-bad: private SYNTH_DIR = $(CHECK_SYNTH_DIR)

equivalence: $(NETLIST) $(CHECK_SYNTH_NETLIST)
	$(call prove_equivalence,$(NETLIST),$(EQUIVALENCE_DIR)/netlist,0)

equivalence-synth: $(CHECK_SYNTH_NETLIST)
	$(call prove_equivalence,$(CHECK_SYNTH_NETLIST),$(EQUIVALENCE_DIR)/synth,0)

# The same proof must find the synthesized netlist unequal once the and2
# nearest an output port is made an or2.
equivalence-bad: $(CHECK_SYNTH_NETLIST)
	$(call prove_equivalence,$(CHECK_SYNTH_NETLIST),$(EQUIVALENCE_DIR)/bad,1,and2 or2)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The views that the SoC takes, each from the routed database: GDS, netlists,
# SPEF at max, min and nominal RC, a stand-alone SDC of each mode, the
# abstract and a timing model of each mode at each corner. The database and
# its files can name an ECO stage's output instead; none is built from here.
# HANDOFF_SDC_DIR can name a folder that holds the SDCs of a signed-off run.
HANDOFF_DATABASE ?= $(RELEASE_DIR)/$(TOP).odb
HANDOFF_DEF      ?= $(RELEASE_DEF)
HANDOFF_GDS      ?= $(RELEASE_GDS)
HANDOFF_VERILOG  ?= $(RELEASE_NETLIST)
HANDOFF_THREADS  ?= 4
HANDOFF_SDC_DIR  ?= constraints
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80

# Each corner's extraction rules, as sign-off pairs them
HANDOFF_RC_ss_100C_1v60 := max
HANDOFF_RC_ff_n40C_1v95 := min
HANDOFF_RC_tt_025C_1v80 := nom

# $(1) corner
handoff_libs = $(KIT_LIB)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)
handoff_spef = $(HANDOFF_DIR)/$(TOP)_$(HANDOFF_RC_$(1)).spef

HANDOFF_SPEFS  := $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner)))
HANDOFF_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_LEF    := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_VIEWS  := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_power.v \
                  $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LEF) $(HANDOFF_MODELS)

# The island map, for the next metal-only change
SPARE_MAP := $(if $(filter spares,$(LAYOUT)),$(HANDOFF_DIR)/spare_islands.tsv)
HANDOFF_VIEWS += $(SPARE_MAP)

# The committed views, each with a header that names its generator
HANDOFF_COMMITTED := $(HANDOFF_LEF) $(HANDOFF_SDCS) $(HANDOFF_MODELS) $(SPARE_MAP)

.PHONY: views views-update views-check views-check-bad
views: $(HANDOFF_VIEWS)

views-update: $(HANDOFF_COMMITTED)
	mkdir -p $(HANDOFF_COMMITTED_DIR)
	cp $(HANDOFF_COMMITTED) $(HANDOFF_COMMITTED_DIR)/

# The layout's files count by their content. A missing one fails here.
$(HANDOFF_WORK)/layout.stamp: FORCE
	@for file in $(HANDOFF_DATABASE) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_VERILOG); do \
	    test -f $$file || { echo "no layout file at $$file"; exit 1; }; \
	done
	$(call stamp,$(HANDOFF_DATABASE) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_VERILOG))

# GDS and netlists
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/layout.stamp flow/handoff_gds.py
	$(PICTURE_PYTHON) flow/handoff_gds.py --gds $(HANDOFF_GDS) --def $(HANDOFF_DEF) --output $@

$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_power.v &: $(HANDOFF_WORK)/layout.stamp flow/handoff_netlist.tcl \
        flow/handoff_netlist.py $(VIEWS_DIR)/done
	$(call handoff_router,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist.log,DATABASE=$(HANDOFF_DATABASE) \
	    LIB_FILES="$(call handoff_libs,tt_025C_1v80)" NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	    POWER_NETLIST=$(HANDOFF_DIR)/$(TOP)_power.v)
	$(PYTHON) flow/handoff_netlist.py --netlist $(HANDOFF_DIR)/$(TOP).v --flow $(HANDOFF_VERILOG)

$(HANDOFF_DIR)/spare_islands.tsv: $(HANDOFF_WORK)/layout.stamp flow/spare_check.py flow/spare_plan.py $(VIEWS_DIR)/done
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) flow/spare_check.py --def $(HANDOFF_DEF) --lefs $(ALL_LEFS) --figures $(HANDOFF_WORK)/spare_figures.tsv \
	    --map $@

# Parasitics, extracted from the DEF as sign-off reads it
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_WORK)/layout.stamp flow/handoff_spef.tcl $(VIEWS_DIR)/done
	$(call handoff_extraction,flow/handoff_spef.tcl,$(HANDOFF_WORK)/spef_$*.log,LEF_FILES="$(ALL_LEFS)" \
	    DEF=$(HANDOFF_DEF) RCX_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$*.calibre SPEF=$@)

# Stand-alone SDC of each mode, in a session with every corner's parasitics
# $(1) mode
define handoff_sdc_rule
$(HANDOFF_DIR)/$(TOP)_$(1).sdc: $(HANDOFF_SDC_DIR)/$(TOP)_$(1).sdc $(HANDOFF_SPEFS) flow/handoff_sdc.tcl flow/handoff_sdc.py
	$$(call handoff_router,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$(1).log,DATABASE=$(HANDOFF_DATABASE) \
	    SDC=$(abspath $(HANDOFF_SDC_DIR)/$(TOP)_$(1).sdc) CALLS=$(HANDOFF_WORK)/sdc_$(1).calls \
	    PROJECT_ROOT=$(PROJECT_ROOT) \
	    LIBS_SLOW="$$(call handoff_libs,ss_100C_1v60)" SPEF_SLOW=$$(call handoff_spef,ss_100C_1v60) \
	    LIBS_FAST="$$(call handoff_libs,ff_n40C_1v95)" SPEF_FAST=$$(call handoff_spef,ff_n40C_1v95) \
	    LIBS_TYPICAL="$$(call handoff_libs,tt_025C_1v80)" SPEF_TYPICAL=$$(call handoff_spef,tt_025C_1v80))
	$(PYTHON) flow/handoff_sdc.py --source $(HANDOFF_SDC_DIR)/$(TOP)_$(1).sdc --calls $(HANDOFF_WORK)/sdc_$(1).calls \
	    --output $$@ --title "mode $(1) of the routed block, stand-alone" \
	    --header "Generated by flow/handoff_sdc.tcl and flow/handoff_sdc.py (make views)" \
	    --header "from $(HANDOFF_SDC_DIR)/$(TOP)_$(1).sdc, and copied here by make views-update." \
	    --header "Port delays count from the register clock pin nearest the mean clock" \
	    --header "arrival at every corner."
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

# Abstract, with the feed points read afresh from the DEF
$(HANDOFF_LEF): $(HANDOFF_WORK)/layout.stamp flow/handoff_abstract.tcl flow/handoff_lef.py flow/power_sources.py
	$(call handoff_router,flow/handoff_abstract.tcl,$(HANDOFF_WORK)/abstract.log,DATABASE=$(HANDOFF_DATABASE) \
	    ABSTRACT=$(HANDOFF_WORK)/abstract.lef)
	$(PYTHON) flow/power_sources.py --def $(HANDOFF_DEF) --output $(HANDOFF_WORK)/power_sources.toml
	$(PICTURE_PYTHON) flow/handoff_lef.py --abstract $(HANDOFF_WORK)/abstract.lef \
	    --sources $(HANDOFF_WORK)/power_sources.toml --output $@ \
	    --header "Generated by flow/handoff_abstract.tcl and flow/handoff_lef.py" \
	    --header "(make views), and copied here by make views-update."

# Timing models, one corner to a session, from the stand-alone SDC without
# its driving cells
# $(1) mode, $(2) corner
define handoff_model_rule
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_DIR)/$(TOP)_$(1).sdc $(call handoff_spef,$(2)) flow/handoff_model.tcl \
        flow/handoff_liberty.py
	grep -v '^set_driving_cell ' $(HANDOFF_DIR)/$(TOP)_$(1).sdc > $(HANDOFF_WORK)/model_$(1)_$(2).sdc
	$$(call handoff_router,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_$(1)_$(2).log,DATABASE=$(HANDOFF_DATABASE) \
	    LIB_FILES="$$(call handoff_libs,$(2))" SPEF=$$(call handoff_spef,$(2)) \
	    SDC=$(HANDOFF_WORK)/model_$(1)_$(2).sdc LIBRARY=$(TOP)_$(1)_$(2) TOP=$(TOP) \
	    MODEL=$(HANDOFF_WORK)/model_$(1)_$(2).lib)
	$(PYTHON) flow/handoff_liberty.py stamp --input $(HANDOFF_WORK)/model_$(1)_$(2).lib --output $$@ \
	    --title "timing model of $(TOP), mode $(1) at $(2)" \
	    --header "Generated by flow/handoff_model.tcl and flow/handoff_liberty.py" \
	    --header "(make views), and copied here by make views-update. The SRAMs have" \
	    --header "typical views only, so every arc through an SRAM is an estimate, with" \
	    --header "the SDC's 10% derate."
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(mode),$(corner)))))

# ---------------------------------------------------------------------------
# Hand-off checks
# ---------------------------------------------------------------------------
# Each stand-alone SDC is read back in a fresh session with the netlist and
# each corner's SPEF, and must give sign-off's worst setup and hold slack,
# and its slack at every port endpoint, within 2% of the mode's period. Each
# timing model's port arcs must match the block's own timing of its ports.
# HANDOFF_SIGNOFF is a sign-off run of the same layout and SDCs, such as the
# one that make layout-signoff writes.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff-layout
HANDOFF_CHECKS  := $(BUILD)/checks/handoff
HANDOFF_LOAD    := 0.020    # pF, the SDCs' load on every output
HANDOFF_COMPARE  = $(PYTHON) flow/handoff_slack.py compare --signoff $(HANDOFF_SIGNOFF) \
                   --sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)

# Ends each recipe line of a loop
define newline


endef

# $(1) mode, $(2) corner, $(3) SDC, $(4) output folder
define handoff_readback
	mkdir -p $(4)
	$(PYTHON) flow/handoff_slack.py endpoints --signoff $(HANDOFF_SIGNOFF)/timing/$(1)/$(2)/sta.tsv \
	    --output $(4)/$(1)_$(2).ends
	rm -f $(4)/$(1)_$(2).tsv
	$(call handoff_timer,flow/handoff_slack.tcl,$(4)/$(1)_$(2).log,LIB_FILES="$(call handoff_libs,$(2))" \
	    NETLIST=$(HANDOFF_DIR)/$(TOP).v TOP=$(TOP) SDC=$(3) SPEF=$(call handoff_spef,$(2)) \
	    ENDPOINTS=$(4)/$(1)_$(2).ends FIGURES=$(4)/$(1)_$(2).tsv)
endef

# $(1) mode, $(2) corner, $(3) output folder
define handoff_port_timing
	mkdir -p $(3)
	grep -v '^set_input_delay \|^set_output_delay ' $(HANDOFF_WORK)/model_$(1)_$(2).sdc > $(3)/$(1)_$(2).sdc
	rm -f $(3)/$(1)_$(2).tsv
	$(call handoff_timer,flow/handoff_ports.tcl,$(3)/$(1)_$(2).log,LIB_FILES="$(call handoff_libs,$(2))" \
	    NETLIST=$(HANDOFF_DIR)/$(TOP).v TOP=$(TOP) SDC=$(3)/$(1)_$(2).sdc SPEF=$(call handoff_spef,$(2)) \
	    FIGURES=$(3)/$(1)_$(2).tsv)
endef

views-check: $(HANDOFF_VIEWS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_readback,$(mode),$(corner),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc,$(HANDOFF_CHECKS)/sdc)$(newline)))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_port_timing,$(mode),$(corner),$(HANDOFF_CHECKS)/liberty)$(newline)))
	status=0; \
	$(HANDOFF_COMPARE) --figures $(HANDOFF_CHECKS)/sdc --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	    || status=1; \
	$(PYTHON) flow/handoff_liberty.py compare --load $(HANDOFF_LOAD) --pair $(foreach mode,$(HANDOFF_MODES),\
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib=$(HANDOFF_CHECKS)/liberty/$(mode)_$(corner).tsv)) \
	    || status=1; \
	exit $$status

# Each check must refuse a bad view made at run time: the func SDC with the
# late output delay of pt_valid 1 ns longer, the func model at ss with the
# late clock-to-output of reg_ack scaled by 1.1, the GDS without the label of
# pt_valid, the flow's netlist with one buf_1 made a buf_2, and the router's
# abstract with lane_data0[0] moved 1 um into the notch. Only the check's own
# failure on that item counts.
HANDOFF_BAD := $(HANDOFF_CHECKS)/bad

views-check-bad: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_BAD)
	$(PYTHON) tests/views/shift_port_delay.py --sdc $(HANDOFF_DIR)/$(TOP)_func.sdc --port pt_valid --by 1.0 \
	    --output $(HANDOFF_BAD)/$(TOP)_func.sdc
	$(call handoff_readback,func,ss_100C_1v60,$(HANDOFF_BAD)/$(TOP)_func.sdc,$(HANDOFF_BAD)/sdc)
	$(PYTHON) tests/views/scale_arc.py --model $(HANDOFF_DIR)/$(TOP)_func_ss_100C_1v60.lib --pin reg_ack \
	    --factor 1.1 --output $(HANDOFF_BAD)/$(TOP)_func_ss_100C_1v60.lib
	$(call handoff_port_timing,func,ss_100C_1v60,$(HANDOFF_BAD)/liberty)
	$(PICTURE_PYTHON) tests/views/drop_pin_label.py --gds $(HANDOFF_GDS) --pin pt_valid --output $(HANDOFF_BAD)/$(TOP).gds
	sed '0,/ sky130_fd_sc_hd__buf_1 /s// sky130_fd_sc_hd__buf_2 /' $(HANDOFF_VERILOG) > $(HANDOFF_BAD)/$(TOP).v
	$(PYTHON) tests/views/move_pin.py --abstract $(HANDOFF_WORK)/abstract.lef --pin 'lane_data0[0]' --dx 1.0 \
	    --output $(HANDOFF_BAD)/abstract.lef
	@sdc=0; liberty=0; gds=0; netlist=0; lef=0; \
	$(HANDOFF_COMPARE) --figures $(HANDOFF_BAD)/sdc --modes func --corners ss_100C_1v60 > $(HANDOFF_BAD)/sdc.txt || sdc=$$?; \
	$(PYTHON) flow/handoff_liberty.py compare --load $(HANDOFF_LOAD) \
	    --pair $(HANDOFF_BAD)/$(TOP)_func_ss_100C_1v60.lib=$(HANDOFF_BAD)/liberty/func_ss_100C_1v60.tsv \
	    > $(HANDOFF_BAD)/liberty.txt \
	    || liberty=$$?; \
	$(PICTURE_PYTHON) flow/handoff_gds.py --gds $(HANDOFF_BAD)/$(TOP).gds --def $(HANDOFF_DEF) \
	    --output $(HANDOFF_BAD)/copied.gds > $(HANDOFF_BAD)/gds.txt || gds=$$?; \
	$(PYTHON) flow/handoff_netlist.py --netlist $(HANDOFF_DIR)/$(TOP).v --flow $(HANDOFF_BAD)/$(TOP).v \
	    > $(HANDOFF_BAD)/netlist.txt || netlist=$$?; \
	$(PICTURE_PYTHON) flow/handoff_lef.py --abstract $(HANDOFF_BAD)/abstract.lef --sources $(HANDOFF_WORK)/power_sources.toml \
	    --output $(HANDOFF_BAD)/$(TOP).lef > $(HANDOFF_BAD)/lef.txt 2>&1 || lef=$$?; \
	rm -f $(HANDOFF_BAD)/$(TOP).gds $(HANDOFF_BAD)/copied.gds; \
	cat $(HANDOFF_BAD)/sdc.txt $(HANDOFF_BAD)/liberty.txt $(HANDOFF_BAD)/gds.txt $(HANDOFF_BAD)/netlist.txt \
	    $(HANDOFF_BAD)/lef.txt; \
	if [ $$sdc -eq 1 ] && grep -q 'pt_valid  FAIL' $(HANDOFF_BAD)/sdc.txt && \
	   [ $$liberty -eq 1 ] && grep -q '^    reg_ack max rise' $(HANDOFF_BAD)/liberty.txt && \
	   [ $$gds -eq 1 ] && grep -q 'first: pt_valid on' $(HANDOFF_BAD)/gds.txt && \
	   [ $$netlist -eq 1 ] && grep -q 'sky130_fd_sc_hd__buf_2 in the flow' $(HANDOFF_BAD)/netlist.txt && \
	   [ $$lef -eq 1 ] && grep -q 'pin lane_data0\[0\] has a shape on met3 in the notch' $(HANDOFF_BAD)/lef.txt; then \
	    echo "VIEWS-CHECK-BAD PASS every check refused its bad view"; \
	else echo "VIEWS-CHECK-BAD FAIL exit codes: SDC $$sdc, Liberty $$liberty, GDS $$gds, netlist $$netlist, LEF $$lef;" \
	    "1 expected of each"; \
	    exit 1; fi

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The sources' checks and the layout go side by side. The layout's part
# fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro, an unconnected supply, an unrouted net, a router violation
# or negative slack, unless signoff/pending lists it.
.PHONY: ci ci-sources ci-layout check-routed layout-signoff
ci:
	$(MAKE) model-test
	$(MAKE) --output-sync=target -j 2 ci-sources ci-layout

ci-sources:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-function
	$(MAKE) units
	$(MAKE) single-engine
	$(MAKE) single-engine-bad
	$(MAKE) fourstate
	$(MAKE) fourstate-bad

# Once the layout stands, its checks read it side by side.
LAYOUT_CHECKS := check-floorplan check-routed check-floorplan-bad early layout-signoff equivalence \
                 equivalence-bad scan-shift scan-shift-bad utilization

ci-layout:
	$(MAKE) final
	$(MAKE) place
	$(MAKE) --output-sync=target -j 4 -k $(LAYOUT_CHECKS) LAYOUT=eco

# Floorplan and scan targets on the routed design
check-routed: $(RELEASE_DEF)
	$(PYTHON) flow/check_floorplan.py --def $(RELEASE_DEF) --lefs $(ALL_LEFS) \
	    --config flow/config.mk --outline flow/outline.mk --pdn flow/pdn.tcl \
	    $(if $(filter spares,$(LAYOUT)),--spare-prefix spare_)

# Sign-off's own router check takes 43 minutes alone on this layout (run
# 22), so CI reads the router's final violation report instead and leaves
# that check, with DRC and LVS, to the whole run. An unrouted net still
# fails here: it has no parasitics. The constrained and sdc checks run in
# the early run on the placed design, whose endpoints and constraint
# targets the routed one keeps; run here too, they ended CI's layout run
# 411 s after its slack check.
ROUTE_VIOLATIONS := $(FLOW_WORK)/reports/sky130hd/$(TOP)/base/5_route_drc.rpt \
                    $(ECO_DIR)/round1/route_drc.rpt $(ECO_DIR)/round2/route_drc.rpt \
                    $(ECO_DIR)/round3/route_drc.rpt

layout-signoff: $(FINAL_DEF)
	@for report in $(ROUTE_VIOLATIONS); do \
	    test -f $$report || { echo "no router violation report at $$report"; exit 1; }; \
	    test ! -s $$report || { echo "the router left violations: $$report"; exit 1; }; \
	done
	signoff run signoff/$(TOP).toml -D layout=build/final -j 8 --only macros,grid,parasitics,slack \
	    --out $(BUILD)/signoff-layout

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# From a clean checkout to GDS, the layout with its spare islands, then the
# whole sign-off run and every own check with its bad input on that layout.
# Every step runs, and any failure fails the target at the end.
OWN_CHECKS := check-routed clock-check gray-check utilization scan-shift fourstate equivalence \
              check-floorplan-bad clock-check-bad gray-check-bad utilization-bad scan-shift-bad fourstate-bad \
              equivalence-bad views-check views-check-bad units lane-timing-bad single-engine single-engine-bad \
              spare-check spare-check-bad

.PHONY: signoff
# The hand-off views are built first, since the whole run compares the
# committed ones with them, and the extraction of the layout, which the
# clock and Gray checks read. SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: $(RELEASE_DEF)
	status=0; \
	$(MAKE) $(RELEASE_DIR)/after/done || status=1; \
	$(MAKE) views || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check HANDOFF_SIGNOFF=$(BUILD)/signoff/$(SIGNOFF_NAME) || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
