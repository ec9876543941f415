# ---------------------------------------------------------------------------
# tools.mk : the programs behind each step, and how they are called
# ---------------------------------------------------------------------------
# Included by the top Makefile. A change of tool changes this file and the
# scripts beside it, not the Makefile's stages.

SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= /usr/local/bin/laypnr
EQUIV_EXE   ?= eqcheck

include tools/repair.mk

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(1) output folder, $(2) top parameters (name=value words)
define synthesize
	mkdir -p $(1)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_OUT=$(1) SYNTH_PARAMETERS="$(2)" VIEWS_DIR=$(VIEWS_DIR) \
	SYNTH_THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	$(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040" $(1)/synth.log
endef

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
# The flow scripts run their OpenROAD commands in the router's own binary.
# Its stages run one after the other (-j1): under a parallel make the goals
# of one call would start together, and the floorplan would miss its input.
# It keeps its own database format, so pictures and sign-off take a DEF.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	VIEWS_DIR=$(VIEWS_DIR) \
	SYNTH_NETLIST=$(SYNTH_NETLIST) \
	PDK_ROOT=$(PDK_ROOT)

# $(1) database, $(2) DEF
define write_def
	DATABASE=$(1) DEF=$(2) $(PNR_EXE) -exit $(PROJECT_ROOT)/flow/write_def.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Timing of a saved stage
# ---------------------------------------------------------------------------
# $(1) database, $(2) output folder, $(3) 1 once the clock tree is built
define timing_report
	mkdir -p $(2)
	DATABASE=$(1) OUT=$(2) SDC=$(FUNC_SDC) CLOCK_TREE_BUILT=$(3) \
	SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd FLOW_DIR=$(PROJECT_ROOT)/flow \
	$(PNR_EXE) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/timing_report.tcl > $(2)/timing.log 2>&1 \
	    || { tail -20 $(2)/timing.log; exit 1; }
	cat $(2)/figures.txt
endef

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------
# $(1) build folder, $(2) files in reading order, the bench last.
# Exit 1 is the bench's own failure, 2 a run that did not complete.
define four_state_run
	THREADS=$(FOURSTATE_THREADS) PDK_ROOT=$(PDK_ROOT) sh $(PROJECT_ROOT)/tools/fourstate.sh $(1) $(2)
endef

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------
# $(1) build folder holding the bench's design include, $(2) netlist.
# Exit 1 is the bench's own failure, 2 a run that did not complete.
define scan_shift_run
	THREADS=$(SCAN_THREADS) PDK_ROOT=$(PDK_ROOT) sh $(PROJECT_ROOT)/tools/scan_shift.sh $(1) $(2) \
	    $(PROJECT_ROOT)/tests/scan/scan_shift_tb.sv
endef

# ---------------------------------------------------------------------------
# Bench simulation
# ---------------------------------------------------------------------------
# $(1) build folder. Every run of design.json's bench, one after the other,
# in four states. A run passes when the simulator exits 0 and its log has
# BENCH PASS and no BENCH FAIL; the verdicts go to $(1)/results.txt.
SIM_EXE           ?= poppy
BENCH_SEED        ?= 1
BENCH_SIM_SECONDS ?= 600

define simulate_bench
	mkdir -p $(1)
	$(PYTHON) $(PROJECT_ROOT)/tools/bench_files.py --design $(PROJECT_ROOT)/design.json \
	    --pdk-root $(PDK_ROOT) --out $(1)
	cd $(PROJECT_ROOT) && failed=0 && : > $(1)/results.txt && \
	while read -r name plusargs; do \
	    timeout $(BENCH_SIM_SECONDS) $(SIM_EXE) sim -f $(1)/bench.f --threads 1 --build-threads 1 \
	        --seed $(BENCH_SEED) $$plusargs > $(1)/$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/$$name.log && ! grep -q 'BENCH FAIL' $(1)/$$name.log; \
	    then verdict=PASS; else verdict="FAIL exit $$status"; failed=1; fi; \
	    echo "$$name $$verdict" | tee -a $(1)/results.txt; \
	done < $(1)/runs.txt; \
	exit $$failed
endef

# ---------------------------------------------------------------------------
# Layout figures
# ---------------------------------------------------------------------------
# $(1) script, $(2) database, $(3) corner (ss or ff), $(4) output folder,
# $(5) that corner's SPEF, if any. One corner to a session.
define layout_figures
	mkdir -p $(4)
	rm -f $(4)/$(3).tsv
	DATABASE=$(2) CORNER=$(3) OUT=$(4) SDC=$(FUNC_SDC) SPEF="$(5)" \
	LIB_FILES="$(if $(filter ff,$(3)),$(FAST_LIB_FILES),$(SLOW_LIB_FILES))" \
	RCX_RULES="$(if $(filter ff,$(3)),$(RCX_MIN),$(RCX_MAX))" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd FLOW_DIR=$(PROJECT_ROOT)/flow \
	$(PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/$(1) > $(4)/$(3).log 2>&1 \
	    || { tail -20 $(4)/$(3).log; exit 1; }
endef

# $(1) script, $(2) database read, $(3) database written
define edit_layout
	mkdir -p $(dir $(3))
	DATABASE=$(2) OUTPUT=$(3) SDC=$(FUNC_SDC) LIB_FILES="$(SLOW_LIB_FILES)" \
	$(PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/$(1) > $(3).log 2>&1 \
	    || { tail -20 $(3).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Clock tree trial on a placed database
# ---------------------------------------------------------------------------
# $(1) output folder, $(2) database, $(3) 1 for the planned trunk, $(4) cell list,
# $(5) further options of the tree builder
define clock_trial
	mkdir -p $(1)
	DATABASE=$(2) SDC=$(FUNC_SDC) TRUNK=$(3) BUF_LIST="$(4)" CTS_OPTIONS="$(5)" SLOW_LIB_FILES="$(SLOW_LIB_FILES)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd FLOW_DIR=$(PROJECT_ROOT)/flow \
	$(PNR_EXE) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/clock_trial.tcl > $(1)/trial.log 2>&1 \
	    || { tail -20 $(1)/trial.log; exit 1; }
	grep -E "clock trunk|CTS-0901" $(1)/trial.log
endef

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# $(1) netlist, $(2) run folder, $(3) exit code that passes (0 equivalent,
# 1 not), $(4) cell swap for the bad case (old new, may be empty)
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real run folder with the inputs in in/.
define prove_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH_EXE) ref --top $(TOP) $(foreach word,$(PARAMETERS),-G $(word)) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	    --remove-port scan_out --threads $(THREADS) --findings $(2)/in/reference.findings \
	    -o $(2)/in/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1 \
	    || { tail -20 $(2)/reference.log; exit 1; }
	$(PYTHON) $(PROJECT_ROOT)/tools/netlist_copy.py $(1) $(2)/in/netlist.v --remove-port scan_out $(if $(4),--swap $(4))
	cp $(SLOW_LIB_FILES) $(2)/in/
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	{ cat $(PROJECT_ROOT)/tools/equivalence.yaml; echo "threads: $(THREADS)"; } > $(2)/job.yaml
	cd $$(readlink -f $(2)) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	grep -h "Verdict" $(2)/run.log || tail -20 $(2)/run.log
	test "$$(cat $(2)/exit_code)" = $(3)
endef

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# laypnr writes the netlists, the stand-alone SDCs, the abstract and the
# timing models. OpenROAD extracts the parasitics with OpenRCX, as sign-off
# does, because laypnr's own extraction of run 22's layout gave 0.17 ns more
# setup slack at ss in mode func (-1.84 against sign-off's -2.01 ns). OpenSTA
# reads the views back, because laypnr times an output delay that has a
# reference pin 0.3 ns more pessimistic, at setup and at hold, than OpenSTA
# and sign-off do on the same SDC.
OPENROAD_EXE ?= openroad
STA_EXE      ?= sta

# $(1) script, $(2) log, $(3) environment settings
define handoff_router
	$(3) $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit $(PROJECT_ROOT)/$(1) > $(2) 2>&1 \
	    || { tail -20 $(2); exit 1; }
endef

define handoff_extraction
	$(3) $(OPENROAD_EXE) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit $(PROJECT_ROOT)/$(1) > $(2) 2>&1 \
	    || { tail -20 $(2); exit 1; }
endef

define handoff_timer
	$(3) $(STA_EXE) -no_splash -threads $(HANDOFF_THREADS) -exit $(PROJECT_ROOT)/$(1) > $(2) 2>&1 \
	    || { tail -20 $(2); exit 1; }
endef

# ---------------------------------------------------------------------------
# ECO on the routed layout
# ---------------------------------------------------------------------------
# The extraction runs in OpenROAD on a DEF, as sign-off's does: the router's
# own extraction read setup 0.18 ns better than sign-off on run 22's layout.
RCX_EXE ?= openroad

# The three corners are extracted side by side, one session each: 88 s
# against 210 s one after the other on run 40's second round, with the
# same SPEFs.
EXTRACT_THREADS ?= 2

# $(1) DEF, $(2) output folder
define eco_extract
	mkdir -p $(2)
	pids=""; \
	for corner in ss ff tt; do \
	    DEF=$(1) OUT=$(2) CORNER=$$corner LEF_FILES="$(ALL_LEFS)" PDK_ROOT=$(PDK_ROOT) \
	    $(RCX_EXE) -threads $(EXTRACT_THREADS) -exit $(PROJECT_ROOT)/flow/eco_extract.tcl > $(2)/extract_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status = 0 || { tail -n 20 $(2)/extract_*.log; exit 1; }
endef

# $(1) script, $(2) database, $(3) folder of its SPEFs, $(4) output folder,
# $(5) 1 for the area recovery
define eco_session
	mkdir -p $(4)
	DATABASE=$(2) SPEF_DIR=$(3) OUT=$(4) AREA_RECOVERY=$(or $(5),0) PROJECT_ROOT=$(PROJECT_ROOT) FLOW_DIR=$(PROJECT_ROOT)/flow \
	HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" \
	SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" \
	$(PNR_EXE) -threads $(ECO_THREADS) -exit $(PROJECT_ROOT)/$(1) > $(4)/$(basename $(notdir $(1))).log 2>&1 \
	    || { tail -20 $(4)/$(basename $(notdir $(1))).log; exit 1; }
	sed -n '/^[a-z][a-z ,]*: /,/^[^ ]/p' $(4)/$(basename $(notdir $(1))).log | grep -v '^\[' 
endef

# $(1) work folder of the flow's final steps on the ECO's database
define eco_stream
	$(ORFS) WORK_HOME=$(1) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco do-6_report do-gds > $(1)/stream.log 2>&1 \
	    || { tail -20 $(1)/stream.log; exit 1; }
endef
