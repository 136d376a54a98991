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
	lane-views lane-views-write top-synth top-floorplan top-place top-final top-eco top-views top-views-write top-route-resume top-early lane-image top-image prefix-proof \
	pin-tables liberty-check scan-shift xcheck final-check withdrawn-check flat-timing port-arrival signoff \
	views release-notes release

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
# Each stage runs through scripts/stage.sh, which skips it while its inputs' content and the
# stages before it are unchanged. The flow's own do- targets compare no dates.
DONT_USE := '*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*'
LANE_FLOW := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/trg_lane/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/trg_lane NUM_CORES=$(JOBS) DONT_USE_CELLS=$(DONT_USE)
LANE_RESULTS := $(BUILD)/trg_lane/results/asap7/trg_lane/base
LANE_RTL := designs/trg_lane.json $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/trg_lane.json'))['files']))")
LANE_STAGE := scripts/stage.sh $(BUILD)/trg_lane/stamps

lane-synth:
	$(LANE_STAGE) lane-synth $(foreach f,$(LANE_RTL) flow/trg_lane/config.mk flow/trg_lane/func.sdc flow/common/kit_macros.mk,-i $(f)) \
	  -o $(LANE_RESULTS)/1_synth.odb -- $(LANE_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	tclsh flow/common/check_withdrawn.tcl $(LANE_RESULTS)/1_2_yosys.v

lane-floorplan: lane-synth
	$(LANE_STAGE) lane-floorplan -a lane-synth \
	  $(foreach f,pins floorplan macros pdn,-i flow/trg_lane/$(f).tcl) \
	  -o $(LANE_RESULTS)/2_floorplan.odb -- $(LANE_FLOW) do-floorplan

lane-gp: lane-floorplan
	$(LANE_STAGE) lane-gp -a lane-floorplan -i flow/common/scan_stitch.tcl \
	  -o $(LANE_RESULTS)/3_3_place_gp.odb -- $(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

lane-place: lane-floorplan
	$(LANE_STAGE) lane-place -a lane-floorplan -i flow/common/scan_stitch.tcl \
	  -o $(LANE_RESULTS)/3_place.odb -- $(LANE_FLOW) do-place

# Lane through the clock tree, routing, fill and GDS
lane-final: lane-place
	$(LANE_STAGE) lane-cts -a lane-place -i flow/trg_lane/clock.tcl -i flow/trg_lane/repair.tcl \
	  -o $(LANE_RESULTS)/4_cts.odb -- $(LANE_FLOW) do-cts
	$(LANE_STAGE) lane-grt -a lane-cts -o $(LANE_RESULTS)/5_1_grt.odb -- $(LANE_FLOW) do-5_1_grt
	$(LANE_STAGE) lane-route -a lane-grt -o $(LANE_RESULTS)/5_2_route.odb -- $(LANE_FLOW) do-5_2_route
	$(LANE_STAGE) lane-finish -a lane-route -o $(LANE_RESULTS)/6_final.odb -o $(LANE_RESULTS)/6_final.gds -- \
	  $(LANE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

lane-check:
	odb=$(LANE_RESULTS)/3_place.odb; test -f $$odb || odb=$(LANE_RESULTS)/3_3_place_gp.odb; \
	DONT_USE_CELLS=$(DONT_USE) CHECK_TARGETS=flow/trg_lane/targets.tcl CHECK_ODB=$$odb FLOW_HOME=$(FLOW_HOME) \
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
LANE_VIEW_AFTER = $(if $(filter 6_final,$(LANE_VIEW_STAGE)),lane-finish,$(if $(filter 3_place,$(LANE_VIEW_STAGE)),lane-place,lane-gp))
lane-views:
	$(LANE_STAGE) lane-views-$(LANE_VIEW_STAGE) -a $(LANE_VIEW_AFTER) $(foreach f,views func shift,-i flow/trg_lane/$(f).sdc) -i Makefile \
	  $(foreach f,lef _slow.lib _fast.lib _typical.lib,-o $(LANE_VIEWS)/trg_lane$(if $(filter lef,$(f)),.lef,$(f))) -- \
	  $(MAKE) lane-views-write LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) JOBS=$(JOBS)

lane-views-write:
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
	for kind in v def spef gds; do \
	  rm -f $(LANE_VIEWS)/trg_lane.$$kind; \
	  if test -f $(LANE_RESULTS)/$(LANE_VIEW_STAGE).$$kind; then cp $(LANE_RESULTS)/$(LANE_VIEW_STAGE).$$kind $(LANE_VIEWS)/trg_lane.$$kind; fi; \
	done
	for mode in func shift; do cp flow/trg_lane/$$mode.sdc $(LANE_VIEWS)/trg_lane_$$mode.sdc; done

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

TOP_RTL := designs/trg_top.json $(RTL_FILES)
LANE_GDS := $(LANE_RESULTS)/6_final.gds
TOP_STAGE := scripts/stage.sh $(TOP_WORK)/stamps
TOP_STEPS = $(TOP_RESULTS) $(TOP_LOGS) $(TOP_FLOW)

top-synth:
	$(TOP_STAGE) top-synth $(foreach f,$(TOP_RTL) flow/trg_top/config.mk flow/trg_top/synth_keep.tcl flow/trg_top/func.sdc,-i $(f)) \
	  $(foreach f,trg_lane.lef trg_lane_slow.lib trg_lane_fast.lib,-i $(LANE_VIEWS)/$(f)) \
	  -o $(TOP_RESULTS)/1_synth.odb -- $(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	tclsh flow/common/check_withdrawn.tcl $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: top-synth
	$(TOP_STAGE) top-floorplan -a top-synth $(foreach f,die_area partitions pins pdn,-i flow/trg_top/$(f).tcl) \
	  -i flow/common/scan_swap.tcl -o $(TOP_RESULTS)/2_floorplan.odb -- $(TOP_FLOW) do-floorplan

top-place: top-floorplan
	$(TOP_STAGE) top-place -a top-floorplan -i flow/trg_top/port_registers.tcl -i flow/trg_top/release_registers.tcl \
	  -i flow/common/scan_stitch.tcl -o $(TOP_RESULTS)/3_place.odb -- $(TOP_FLOW) do-place

# Top through the clock tree, hold repair, global route and its balance, detailed routing, the ECO
# stage, the hold buffers that sign-off asked for beyond it (flow/trg_top/eco_hold.tcl, then
# eco_hold_2.tcl for the misses that the first one's faster clock made) and GDS,
# with the routed lane's views and layout
top-final: top-place
	$(TOP_STAGE) top-cts -a top-place -i flow/trg_top/clock.mk $(foreach f,clock clock_taps repair,-i flow/trg_top/$(f).tcl) \
	  -o $(TOP_RESULTS)/4_1_cts.odb -- $(TOP_FLOW) do-cts
	$(TOP_STAGE) top-hold -a top-cts $(foreach f,hold.sh hold_core.tcl hold_fast.tcl,-i flow/trg_top/$(f)) \
	  -o $(TOP_RESULTS)/4_cts.odb -- bash flow/trg_top/hold.sh $(TOP_STEPS)
	$(TOP_STAGE) top-grt -a top-hold -o $(TOP_RESULTS)/5_1_grt_global.odb -- \
	  bash -c '$(TOP_FLOW) do-5_1_grt && cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_global.odb'
	$(TOP_STAGE) top-route-hold -a top-grt $(foreach f,route_hold.sh retap_route.tcl clock_rc.tcl hold_route.tcl shift.sdc,-i flow/trg_top/$(f)) \
	  -o $(TOP_RESULTS)/5_1_grt.odb -- bash flow/trg_top/route_hold.sh $(TOP_STEPS)
	$(TOP_STAGE) top-route -a top-route-hold -i flow/trg_top/route_snapshots.tcl -o $(TOP_RESULTS)/5_2_route_pre_eco.odb -- \
	  bash -c '$(TOP_FLOW) do-5_2_route && cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb'
	$(MAKE) top-eco
	$(TOP_STAGE) top-eco-hold -a top-eco -i flow/trg_top/eco_hold.tcl -o $(TOP_RESULTS)/5_2_route.odb -- \
	  bash -c '$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trg_top/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold CORNERS=WC && \
	  grep -q "^eco hold: done" $(TOP_LOGS)/5_2_eco_hold.log'
	$(TOP_STAGE) top-eco-hold-2 -a top-eco-hold -i flow/trg_top/eco_hold_2.tcl -o $(TOP_RESULTS)/5_2_route.odb -- \
	  bash -c '$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trg_top/eco_hold_2.tcl RUN_LOG_NAME_STEM=5_2_eco_hold2 CORNERS=WC && \
	  grep -q "^eco hold 2: done" $(TOP_LOGS)/5_2_eco_hold2.log'
	$(TOP_STAGE) top-finish -a top-eco-hold-2 $(foreach f,finish.sh report_fast.tcl layer_rc.tcl,-i flow/trg_top/$(f)) -i $(LANE_GDS) \
	  -o $(TOP_RESULTS)/6_final.odb -o $(TOP_RESULTS)/6_final.gds -- bash flow/trg_top/finish.sh $(TOP_STEPS)

# ECO of the top on its routed database (5_2_route_pre_eco.odb): extraction, repair in func and in
# shift, each in a session of its own (flow/trg_top/eco.tcl), then the router on the changed nets,
# which writes 5_2_route.odb
top-eco:
	$(TOP_STAGE) top-eco -a top-route $(foreach f,eco.mk eco.sh eco.tcl shift.sdc,-i flow/trg_top/$(f)) \
	  -o $(TOP_RESULTS)/5_2_route.odb -- bash flow/trg_top/eco.sh $(TOP_STEPS)

# Detailed routing of the top from the router's last snapshot, for a route cut short, then the
# ECO and the flow's fill, final report and GDS
top-route-resume:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trg_top/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume
	grep -q '^route_resume: from ' $(TOP_LOGS)/5_2_route_resume.log
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb
	bash flow/trg_top/eco.sh $(TOP_STEPS)
	bash flow/trg_top/finish.sh $(TOP_STEPS)

# Hand-off views of the top, as for the lane: LEF, one Liberty view per corner in a session of its
# own from a clock-only SDC, then the final netlist, DEF, SPEF, GDS and the SDC of each mode.
# The kit's extraction rules hold one corner, so one SPEF serves every corner.
TOP_VIEWS := $(TOP_WORK)/views
top-views:
	$(TOP_STAGE) top-views -a top-finish $(foreach f,views func shift,-i flow/trg_top/$(f).sdc) -i Makefile \
	  $(foreach f,.lef _slow.lib _fast.lib _typical.lib,-o $(TOP_VIEWS)/trg_top$(f)) -- $(MAKE) top-views-write JOBS=$(JOBS)

top-views-write:
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_9_views.odb
	cp flow/trg_top/views.sdc $(TOP_RESULTS)/6_9_views.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_9_views.spef
	for corner in WC BC TC; do \
	  $(TOP_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_9_views CORNERS=$$corner \
	    TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(CURDIR)/$(LANE_VIEWS)/trg_lane_typical.lib' || exit 1; \
	done
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_RESULTS)/trg_top.lef $(TOP_VIEWS)/trg_top.lef
	sed 's/^library *( *trg_top *)/library (trg_top_slow)/' $(TOP_RESULTS)/trg_top_WC.lib > $(TOP_VIEWS)/trg_top_slow.lib
	sed 's/^library *( *trg_top *)/library (trg_top_fast)/' $(TOP_RESULTS)/trg_top_BC.lib > $(TOP_VIEWS)/trg_top_fast.lib
	sed 's/^library *( *trg_top *)/library (trg_top_typical)/' $(TOP_RESULTS)/trg_top_TC.lib > $(TOP_VIEWS)/trg_top_typical.lib
	for corner in slow fast typical; do \
	  grep -q "^library (trg_top_$$corner)" $(TOP_VIEWS)/trg_top_$$corner.lib || exit 1; \
	done
	for kind in v def spef gds; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_VIEWS)/trg_top.$$kind; done
	for mode in func shift; do cp flow/trg_top/$$mode.sdc $(TOP_VIEWS)/trg_top_$$mode.sdc; done

# The shift SDC holds the scan flops' SE pins, so the early run reads a database after the scan swap
top-early:
	src=$(TOP_RESULTS)/3_place.odb; test -f $$src || src=$(TOP_RESULTS)/2_floorplan.odb; \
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
	status=0; export DONT_USE_CELLS=$(DONT_USE); \
	CHECK_TARGETS=flow/trg_lane/targets.tcl CHECK_ODB=$(LANE_PLACED_ODB) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -threads $(JOBS) -exit flow/common/check_floorplan.tcl || status=1; \
	CHECK_TARGETS=flow/trg_lane/targets.tcl CHECK_ODB=$(LANE_FINAL_ODB) CHECK_STAGE=final FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -threads $(JOBS) -exit flow/common/check_floorplan.tcl || status=1; \
	CHECK_TARGETS=flow/trg_top/targets.tcl CHECK_ODB=$(TOP_FINAL_ODB) CHECK_STAGE=final FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -threads $(JOBS) -exit flow/common/check_floorplan.tcl || status=1; \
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
SIGNOFF_JOBS ?= 8
signoff:
	JOBS=$(SIGNOFF_JOBS) bash scripts/signoff.sh

ci:
	bash scripts/ci.sh

# Release: the sign-off run with the release bars on each level that passes, then the
# release tables (sizes and SHA-256 of every view, stage durations, verdicts)
release:
	JOBS=$(SIGNOFF_JOBS) SIGNOFF_RELEASE=1 bash scripts/signoff.sh
	$(MAKE) release-notes

release-notes:
	$(PYTHON) scripts/release_notes.py $(BUILD) doc/release_files.rst

# The small text views of both levels, copied from a finished run into views/ (committed, and
# held equal to every rebuild by the sign-off command's rebuilt check)
# (VIEW_LEVELS names the levels to copy, VIEW_BUILD the build folder to copy from)
VIEW_LEVELS ?= trg_lane trg_top
VIEW_BUILD ?= $(BUILD)
views:
	for level in $(VIEW_LEVELS); do \
	  mkdir -p views/$$level; \
	  for f in .lef _slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc .v; do \
	    cp $(VIEW_BUILD)/$$level/views/$$level$$f views/$$level/$$level$$f || exit 1; \
	  done; \
	done

# Proof that no short locked word reaches the matcher without a restart
prefix-proof:
	mkdir -p $(BUILD)/prefix_reach
	sby -f tb/prefix_reach.sby --prefix $(BUILD)/prefix_reach/run

# Layout picture of the top for the README, from its final database: the partitions, the lane
# gathers above them and the centre's units
TOP_UNITS := gen_lane*.u_lane gen_lane*.u_lane_gather/* u_xlane_compare* u_global_sequencer* u_axi_slave* u_cfg_hub* \
	u_timestamp* u_trigger_io*
top-image:
	IMAGE_ODB=$(TOP_RESULTS)/6_final.odb IMAGE_UNITS="$(TOP_UNITS)" IMAGE_WIDTH=1400 IMAGE_FILE=$(CURDIR)/doc/top_layout.jpg \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui scripts/layout_image.tcl

# The top's Liberty views against flat timing (both levels' netlists and SPEFs) at SS and FF
liberty-check:
	FLOW_HOME=$(FLOW_HOME) LIBCHECK_VIEWS=$(TOP_VIEWS) LIBCHECK_LANE_VIEWS=$(LANE_VIEWS) \
	  LIBCHECK_REPORTS=$(BUILD)/liberty_check sta -no_splash -exit scripts/liberty_check.tcl

# Pin tables of both levels for the integration notes, from their final databases
pin-tables:
	PIN_SOURCE=$(TOP_RESULTS)/6_final.odb PIN_TABLE=doc/pins_trg_top.csv $(if $(TOP_RUN),PIN_RUN=$(TOP_RUN)) \
	  openroad -no_splash -threads 2 -exit scripts/pin_table.tcl
	PIN_SOURCE=$(LANE_RESULTS)/6_final.odb PIN_TABLE=doc/pins_trg_lane.csv $(if $(LANE_RUN),PIN_RUN=$(LANE_RUN)) \
	  openroad -no_splash -threads 2 -exit scripts/pin_table.tcl

# Layout picture of the lane for the README, from its latest database
LANE_UNITS := u_aligner/* u_decoder/* u_matcher/* u_sequencer/* u_regs/* u_capture/*
lane-image:
	odb=$$(ls -t $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/3_place.odb 2>/dev/null | head -1); \
	IMAGE_ODB=$$odb IMAGE_UNITS="$(LANE_UNITS)" IMAGE_WIDTH=360 IMAGE_FILE=$(CURDIR)/doc/lane_layout.jpg \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui scripts/layout_image.tcl
