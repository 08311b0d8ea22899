FLOW_HOME ?= /opt/orfs/flow

# the top's own default, unless a trial size is given on the command line
WALK_SLOTS ?= $(shell sed -n 's/^ *parameter int WALK_SLOTS = \([0-9]*\).*/\1/p' rtl/pickaxe_mmu.sv)
FLOW_VARIANT ?= slots$(WALK_SLOTS)
FLOW_THREADS ?= 8

FLOW_WORK = build/pickaxe_mmu
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pickaxe_mmu/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/pickaxe_mmu/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/pickaxe_mmu/$(FLOW_VARIANT)
FLOW_KEYS = $(FLOW_WORK)/keys/$(FLOW_VARIANT)

FLOORPLAN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
GLOBAL_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
CTS_ODB = $(FLOW_RESULTS)/4_cts.odb
GLOBAL_ROUTED_ODB = $(FLOW_RESULTS)/5_1_grt.odb
DETAILED_ROUTED_ODB = $(FLOW_RESULTS)/5_2_route_drt.odb
ROUTED_ODB = $(FLOW_RESULTS)/5_route.odb
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds

# The platform's list bars the scan flops and clock gates, and its make file overwrites a design's
# own list, so this one goes on the command line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* DHL* DLL*

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	WALK_SLOTS=$(WALK_SLOTS) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_KEY = python3 flow/stage_key.py

# read by the flow's Liberty loading, which its list of stage settings leaves out
FLOW_CORNER_SETTINGS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES

# Clock nets are kept on M5 to M7, the layer that the tree was estimated on and above, and the
# repair in global routing keeps the margins of the repair after the tree. These are given to the
# routing stages alone, because the floorplan reads the platform's routing layers and margins too.
FLOW_ROUTE_SETTINGS = MIN_CLK_ROUTING_LAYER=M5 SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=15

.PHONY: synth floorplan place cts route gds ci-flow FORCE

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOORPLAN_ODB)
place: $(PLACED_ODB)
cts: $(CTS_ODB)
route: $(ROUTED_ODB)
gds: $(FINAL_GDS)

# stage keys
$(FLOW_KEYS)/synth.key: FORCE
	@$(FLOW_KEY) synth $@ -- $(FLOW_ORFS) -s

$(FLOW_KEYS)/floorplan.key: FORCE
	@$(FLOW_KEY) floorplan $@ flow/scan_flops.tcl flow/sensor_supply.tcl flow/array_straps.tcl $(FLOW_CORNER_SETTINGS) flow/floorplan_setup.tcl -- $(FLOW_ORFS) -s

$(FLOW_KEYS)/place.key: FORCE
	@$(FLOW_KEY) place $@ $(FLOW_CORNER_SETTINGS) -- $(FLOW_ORFS) -s

$(FLOW_KEYS)/cts.key: FORCE
	@$(FLOW_KEY) cts $@ flow/scan_chains.tcl flow/clock_trunk.tcl flow/scan_order.tcl FLOW_CONSTRAINTS $(FLOW_CORNER_SETTINGS) -- $(FLOW_ORFS) -s

$(FLOW_KEYS)/grt.key: FORCE
	@$(FLOW_KEY) grt $@ MIN_CLK_ROUTING_LAYER $(FLOW_CORNER_SETTINGS) -- $(FLOW_ORFS) $(FLOW_ROUTE_SETTINGS) -s

$(FLOW_KEYS)/route.key: FORCE
	@$(FLOW_KEY) route $@ MIN_CLK_ROUTING_LAYER -- $(FLOW_ORFS) $(FLOW_ROUTE_SETTINGS) -s

$(FLOW_KEYS)/eco.key: FORCE
	@$(FLOW_KEY) eco $@ flow/eco_parasitics.tcl flow/eco.tcl FLOW_CONSTRAINTS TYPICAL_LIB_FILES $(FLOW_CORNER_SETTINGS) -- $(FLOW_ORFS) -s

$(FLOW_KEYS)/final.key: FORCE
	@$(FLOW_KEY) final $@ flow/stream_out.py $(FLOW_CORNER_SETTINGS) -- $(FLOW_ORFS) -s

# synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_KEYS)/synth.key
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	grep -A3 "Chip area\|cells$$" $(FLOW_REPORTS)/synth_stat.txt | tail -4

# floorplan, macros, taps and power grid
$(FLOORPLAN_ODB): $(FLOW_RESULTS)/1_synth.odb $(FLOW_KEYS)/floorplan.key
	$(FLOW_ORFS) do-floorplan

# global placement
$(GLOBAL_PLACED_ODB): $(FLOORPLAN_ODB) $(FLOW_KEYS)/place.key
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# repair and detailed placement
$(PLACED_ODB): $(GLOBAL_PLACED_ODB) $(FLOW_KEYS)/place.key
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# scan stitching, clock tree and repair on the built tree
$(CTS_ODB): $(PLACED_ODB) $(FLOW_KEYS)/cts.key
	$(FLOW_ORFS) do-cts

# global route with repair, then detailed route
$(GLOBAL_ROUTED_ODB): $(CTS_ODB) $(FLOW_KEYS)/grt.key
	$(FLOW_ORFS) $(FLOW_ROUTE_SETTINGS) do-5_1_grt

$(DETAILED_ROUTED_ODB): $(GLOBAL_ROUTED_ODB) $(FLOW_KEYS)/route.key
	$(FLOW_ORFS) $(FLOW_ROUTE_SETTINGS) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

# repair of the last timing misses on the routed block, then fill cells
$(ROUTED_ODB): $(DETAILED_ROUTED_ODB) $(FLOW_KEYS)/eco.key
	$(FLOW_ORFS) $(FLOW_ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_eco_parasitics
	$(FLOW_ORFS) $(FLOW_ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco CORNERS='slow typical fast'
	$(FLOW_ORFS) $(FLOW_ROUTE_SETTINGS) do-5_3_fillcell do-5_route do-5_route.sdc

# Density fill, final report and GDS, the stream written again without the dates of the run.
# The flow's two targets run in two calls, since under make -j one call ran them side by side
# and the stream merge read a DEF that the final report had not yet written.
$(FINAL_GDS): $(ROUTED_ODB) $(FLOW_KEYS)/final.key
	$(FLOW_ORFS) do-finish
	$(FLOW_ORFS) do-gds
	$${PYTHON_EXE:-python3} flow/stream_out.py $@

# continuous integration: global placement held to both modes' constraints, its macros and supplies
ci-flow: $(GLOBAL_PLACED_ODB)
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_func CHECK_MODE=func
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_shift CHECK_MODE=shift

FORCE:
