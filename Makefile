# Kampot-TRG build

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
BUILD := build
JOBS ?= 4
export TMPDIR := /tmp

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/trg_top.json'))['files']))")
SIM_MODELS := rtl/models/fakeram7_128x64.sv rtl/models/fakeram_256x128.sv rtl/models/ICGx2_ASAP7_75t_L.sv
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/trg_top.json'))['bench']['files']))")
TESTS := $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/trg_top.json'))['bench']['plusargs']))")

.PHONY: all cases model-test sim ci clean \
	lane-synth lane-floorplan lane-gp lane-place lane-final lane-check lane-early \
	lane-views top-synth top-place top-final top-hold top-route-hold top-eco top-route-resume top-early lane-image \
	scan-shift xcheck final-check withdrawn-check flat-timing port-arrival signoff

all: lane-place lane-views top-place

# Reference model and its cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -v

# Own simulation of the testbench, one run per test
$(BUILD)/sim/Vtrg_top_tb: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) --Mdir $(BUILD)/sim \
	  -o Vtrg_top_tb --top-module trg_top_tb $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)

sim: $(BUILD)/sim/Vtrg_top_tb
	for test in $(TESTS); do \
	  echo "== $$test"; \
	  $(BUILD)/sim/Vtrg_top_tb +test=$$test +period_ns=1.25 | tail -3; \
	done

clean:
	rm -rf $(BUILD)/*

# Lane partition through placement
DONT_USE := '*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*'
LANE_FLOW := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/trg_lane/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/trg_lane NUM_CORES=$(JOBS) DONT_USE_CELLS=$(DONT_USE)
LANE_RESULTS := $(BUILD)/trg_lane/results/asap7/trg_lane/base

lane-synth:
	$(LANE_FLOW) synth
	tclsh flow/common/check_withdrawn.tcl $(LANE_RESULTS)/1_2_yosys.v

lane-floorplan: lane-synth
	$(LANE_FLOW) floorplan

lane-gp: lane-floorplan
	$(LANE_FLOW) $(CURDIR)/$(LANE_RESULTS)/3_3_place_gp.odb

lane-place: lane-floorplan
	$(LANE_FLOW) place

# Lane through the clock tree, routing, fill and GDS
lane-final: lane-place
	$(LANE_FLOW) finish

# Hold the placed lane to the floorplan and scan targets
lane-check:
	odb=$(LANE_RESULTS)/3_place.odb; test -f $$odb || odb=$(LANE_RESULTS)/3_3_place_gp.odb; \
	CHECK_TARGETS=flow/trg_lane/targets.tcl CHECK_ODB=$$odb FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit flow/common/check_floorplan.tcl

lane-early:
	odb=$(LANE_RESULTS)/3_place.odb; test -f $$odb || odb=$(LANE_RESULTS)/3_3_place_gp.odb; \
	signoff run signoff/trg_lane.toml --early $$odb

# Lane abstract for the top: LEF and one timing view per corner, each
# written in a session of its own so that no corner borrows another's delays.
# The views are written from a clock-only SDC, because port delays and driving
# cells in the lane's own constraints would be counted into the boundary arcs.
# A routed lane's views read its extracted parasitics. Each corner's library
# gets a name of its own, so that a session with several corners keeps them all.
# The hand-off set also takes the stage's netlist, SDC, SPEF and GDS where the stage has them.
LANE_VIEW_STAGE ?= 6_final
LANE_VIEWS := $(BUILD)/trg_lane/views
lane-views:
	stage=$(LANE_VIEW_STAGE); views=$${stage%%_*}_9_views; \
	cp $(LANE_RESULTS)/$$stage.odb $(LANE_RESULTS)/$$views.odb && \
	cp flow/trg_lane/views.sdc $(LANE_RESULTS)/$$views.sdc && \
	rm -f $(LANE_RESULTS)/$$views.spef && \
	if test -f $(LANE_RESULTS)/$$stage.spef; then cp $(LANE_RESULTS)/$$stage.spef $(LANE_RESULTS)/$$views.spef; fi && \
	for corner in WC BC TC; do \
	  $(LANE_FLOW) do-generate_abstract ABSTRACT_SOURCE=$$views CORNERS=$$corner || exit 1; \
	done
	mkdir -p $(LANE_VIEWS)
	cp $(LANE_RESULTS)/trg_lane.lef $(LANE_VIEWS)/trg_lane.lef
	sed 's/^library *( *trg_lane *)/library (trg_lane_slow)/' $(LANE_RESULTS)/trg_lane_WC.lib > $(LANE_VIEWS)/trg_lane_slow.lib
	sed 's/^library *( *trg_lane *)/library (trg_lane_fast)/' $(LANE_RESULTS)/trg_lane_BC.lib > $(LANE_VIEWS)/trg_lane_fast.lib
	sed 's/^library *( *trg_lane *)/library (trg_lane_typical)/' $(LANE_RESULTS)/trg_lane_TC.lib > $(LANE_VIEWS)/trg_lane_typical.lib
	for corner in slow fast typical; do \
	  grep -q "^library (trg_lane_$$corner)" $(LANE_VIEWS)/trg_lane_$$corner.lib || exit 1; \
	done
	for kind in v sdc spef gds; do \
	  rm -f $(LANE_VIEWS)/trg_lane.$$kind; \
	  if test -f $(LANE_RESULTS)/$(LANE_VIEW_STAGE).$$kind; then cp $(LANE_RESULTS)/$(LANE_VIEW_STAGE).$$kind $(LANE_VIEWS)/trg_lane.$$kind; fi; \
	done

# Top through placement, with the eight lanes from their abstract
# (TOP_WORK names another build folder for a second run beside the first)
# (TOP_ROUTE_ITERATIONS is the index of the router's last iteration, counted from 0, at which it stops with violations or not)
TOP_WORK ?= $(BUILD)/trg_top
TOP_ROUTE_ITERATIONS ?= 64
TOP_FLOW := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/trg_top/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_WORK) NUM_CORES=$(JOBS) LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS) \
	DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS)
TOP_RESULTS := $(TOP_WORK)/results/asap7/trg_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/trg_top/base

top-synth:
	$(TOP_FLOW) synth
	tclsh flow/common/check_withdrawn.tcl $(TOP_RESULTS)/1_2_yosys.v

top-place: top-synth
	$(TOP_FLOW) floorplan place

# Top through the clock tree, routing and GDS, with the routed lane's views and layout
top-final: top-place
	$(TOP_FLOW) cts
	test $(TOP_RESULTS)/4_2_hold_fast.done -nt $(TOP_RESULTS)/4_1_cts.odb || $(MAKE) top-hold
	$(TOP_FLOW) grt
	test $(TOP_RESULTS)/5_1_hold_route.done -nt $(TOP_RESULTS)/5_1_grt.odb || $(MAKE) top-route-hold
	$(TOP_FLOW) $(CURDIR)/$(TOP_RESULTS)/5_2_route.odb
	test $(TOP_RESULTS)/5_2_eco.done -nt $(TOP_RESULTS)/5_2_route.odb || $(MAKE) top-eco
	$(TOP_FLOW) finish

# Hold repair of the top after its tree: the core clock's paths with both corners loaded, so that
# setup at SS is kept, then the rest with the fast corner alone; each rewrites 4_cts.odb
top-hold:
	rm -f $(TOP_RESULTS)/4_2_hold_fast.done
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trg_top/hold_core.tcl RUN_LOG_NAME_STEM=4_2_hold_core
	grep -q '^hold_core: after repair' $(TOP_LOGS)/4_2_hold_core.log
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trg_top/hold_fast.tcl RUN_LOG_NAME_STEM=4_2_hold_fast CORNERS=BC
	grep -q '^hold_fast: after repair' $(TOP_LOGS)/4_2_hold_fast.log
	touch $(TOP_RESULTS)/4_2_hold_fast.done

# Taps, gate feeds and hold of the top on its global route: the taps and gate feeds balanced
# on the routed clock wires (5_1_retap.odb), then hold in four sessions of hold_route.tcl (both
# corners, SS alone, FF alone, shift mode; the last writes 5_1_hold_route.odb), which becomes
# the router's 5_1_grt.odb with its date.
# The global route's own database is kept as 5_1_grt_global.odb, where the balance starts; it is
# taken again whenever 5_1_grt.odb is newer than the last 5_1_hold_route.odb.
top-route-hold:
	if ! test -f $(TOP_RESULTS)/5_1_grt_global.odb || ! test -f $(TOP_RESULTS)/5_1_hold_route.odb || \
	  test $(TOP_RESULTS)/5_1_grt.odb -nt $(TOP_RESULTS)/5_1_hold_route.odb; then \
	  cp -p $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_global.odb; fi
	rm -f $(TOP_RESULTS)/5_1_hold_route.done
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trg_top/retap_route.tcl RUN_LOG_NAME_STEM=5_1_retap_route
	grep -q '^retap_route: final mean' $(TOP_LOGS)/5_1_retap_route.log
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trg_top/hold_route.tcl RUN_LOG_NAME_STEM=5_1_hold_route_core HOLD_ROUTE_STEP=core
	grep -q '^hold_route core: after repair' $(TOP_LOGS)/5_1_hold_route_core.log
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trg_top/hold_route.tcl RUN_LOG_NAME_STEM=5_1_hold_route_slow HOLD_ROUTE_STEP=slow CORNERS=WC
	grep -q '^hold_route slow: after repair' $(TOP_LOGS)/5_1_hold_route_slow.log
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trg_top/hold_route.tcl RUN_LOG_NAME_STEM=5_1_hold_route_fast HOLD_ROUTE_STEP=fast CORNERS=BC
	grep -q '^hold_route fast: after repair' $(TOP_LOGS)/5_1_hold_route_fast.log
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trg_top/hold_route.tcl RUN_LOG_NAME_STEM=5_1_hold_route_shift HOLD_ROUTE_STEP=shift \
	  SHIFT_SDC=$(CURDIR)/flow/trg_top/shift.sdc
	grep -q '^hold_route shift: after repair' $(TOP_LOGS)/5_1_hold_route_shift.log
	cp -p $(TOP_RESULTS)/5_1_hold_route.odb $(TOP_RESULTS)/5_1_grt.odb
	touch $(TOP_RESULTS)/5_1_hold_route.done

# ECO of the top on its routed database: extraction, then repair in func and in shift, each in a
# session of its own (flow/trg_top/eco.tcl), then the router on the changed nets, which writes
# 5_2_route.odb. The router's own database is kept as 5_2_route_pre_eco.odb, where the ECO starts;
# it is taken again whenever 5_2_route.odb is newer than the last ECO.
top-eco:
	if ! test -f $(TOP_RESULTS)/5_2_route_pre_eco.odb || ! test -f $(TOP_RESULTS)/5_2_eco.done || \
	  test $(TOP_RESULTS)/5_2_route.odb -nt $(TOP_RESULTS)/5_2_eco.done; then \
	  cp -p $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb; fi
	rm -f $(TOP_RESULTS)/5_2_eco.done
	for step in extract func shift route; do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trg_top/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_$$step ECO_STEP=$$step \
	    SHIFT_SDC=$(CURDIR)/flow/trg_top/shift.sdc || \
	  if test $$step = route && grep -q '^eco route: stopped at .* pins without access' $(TOP_LOGS)/5_2_eco_route.log; then \
	    cp $(TOP_LOGS)/5_2_eco_route.log $(TOP_LOGS)/5_2_eco_route_try1.log; \
	    $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trg_top/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_route ECO_STEP=route || exit 1; \
	  else exit 1; fi; \
	  grep -q "^eco $$step: done" $(TOP_LOGS)/5_2_eco_$$step.log || exit 1; \
	done
	touch $(TOP_RESULTS)/5_2_eco.done

# Detailed routing of the top from the router's last snapshot, for a route cut short, then the
# ECO and the flow's fill, final report and GDS
top-route-resume:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trg_top/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume
	grep -q '^route_resume: from ' $(TOP_LOGS)/5_2_route_resume.log
	$(MAKE) top-eco
	$(TOP_FLOW) finish

top-early:
	src=$(TOP_RESULTS)/3_place.odb; test -f $$src || src=$(TOP_RESULTS)/1_2_yosys.v; \
	signoff run signoff/trg_top.toml --early $$src

# Own sign-off scripts on the final databases of both levels
LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
NETLIST_LEVELS ?= trg_lane trg_top

# Scan shift through every chain of the lane and the top
scan-shift:
	FLOW_HOME=$(FLOW_HOME) LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) LEVELS="$(NETLIST_LEVELS)" \
	  WORK=$(BUILD)/scan_shift JOBS=$(JOBS) bash scripts/scan_shift/scan_shift.sh

# Four-state reset check of the lane and the top
xcheck:
	FLOW_HOME=$(FLOW_HOME) LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) LEVELS="$(NETLIST_LEVELS)" \
	  WORK=$(BUILD)/xcheck bash scripts/xcheck/xcheck.sh

# Floorplan, scan and Vt checks of both levels on their final databases
LANE_PLACED_ODB ?= $(LANE_RESULTS)/3_place.odb
LANE_FINAL_ODB ?= $(LANE_RESULTS)/6_final.odb
TOP_FINAL_ODB ?= $(TOP_RESULTS)/6_final.odb
final-check:
	status=0; \
	CHECK_TARGETS=flow/trg_lane/targets.tcl CHECK_ODB=$(LANE_PLACED_ODB) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -threads 2 -exit flow/common/check_floorplan.tcl || status=1; \
	CHECK_TARGETS=flow/trg_lane/targets.tcl CHECK_ODB=$(LANE_FINAL_ODB) CHECK_STAGE=final FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -threads 2 -exit flow/common/check_floorplan.tcl || status=1; \
	CHECK_TARGETS=flow/trg_top/targets.tcl CHECK_ODB=$(TOP_FINAL_ODB) CHECK_STAGE=final FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -threads 2 -exit flow/common/check_floorplan.tcl || status=1; \
	exit $$status

# Withdrawn macro in every netlist, view and layout of both levels
WITHDRAWN_FILES ?= $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/6_final.v $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_final.v \
	$(LANE_VIEWS)/trg_lane.lef $(LANE_VIEWS)/trg_lane_slow.lib $(LANE_VIEWS)/trg_lane_fast.lib $(LANE_VIEWS)/trg_lane_typical.lib \
	$(LANE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
withdrawn-check:
	tclsh flow/common/check_withdrawn.tcl $(WITHDRAWN_FILES)

# Flat timing and port-register arrival across both levels
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF ?= $(LANE_RESULTS)/6_final.spef
FLAT_PARASITICS ?= extracted
FLAT_THREADS ?= 2
FLAT_RUN = FLOW_HOME=$(FLOW_HOME) FLAT_THREADS=$(FLAT_THREADS) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF)

flat-timing:
	$(FLAT_RUN) FLAT_REPORTS=$(BUILD)/flat_timing tclsh scripts/flat_timing.tcl

port-arrival:
	$(FLAT_RUN) FLAT_REPORTS=$(BUILD)/port_arrival tclsh scripts/port_arrival.tcl

# Both levels from a clean checkout to GDS, the sign-off command and the own checks (outside CI)
signoff:
	JOBS=$(JOBS) bash scripts/signoff.sh

ci:
	bash scripts/ci.sh

# Layout picture of the lane for the README, from its latest database
LANE_UNITS := u_aligner/* u_decoder/* u_matcher/* u_sequencer/* u_regs/* u_capture/*
lane-image:
	odb=$$(ls -t $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/3_place.odb 2>/dev/null | head -1); \
	IMAGE_ODB=$$odb IMAGE_UNITS="$(LANE_UNITS)" IMAGE_WIDTH=360 IMAGE_FILE=$(CURDIR)/doc/lane_layout.jpg \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui scripts/layout_image.tcl
