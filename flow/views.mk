# The released block is the final database, with its constraints. Another results folder and
# its constraints can be given for a trial.
VIEWS_SOURCE ?= $(FLOW_RESULTS)
VIEWS_CONSTRAINTS ?= constraints
VIEWS_DIR = build/views
VIEWS_CORNERS = SS TT FF
VIEWS_THREADS ?= 4

VIEWS_KIT = $(FLOW_HOME)/platforms/asap7

VIEWS_BLOCK = pickaxe_mmu.gds pickaxe_mmu.lef pickaxe_mmu.v pickaxe_mmu_func.sdc pickaxe_mmu_shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),pickaxe_mmu_$(corner)_early.lib pickaxe_mmu_$(corner)_late.lib pickaxe_mmu_$(corner).spef)
VIEWS_SENSOR = td_sensor.lef td_sensor_ss.lib td_sensor_tt.lib td_sensor_ff.lib \
	td_sensor_model.sv td_sensor_stimulus.sv td_sensor_stub.v
VIEWS_ARRAYS = fakeram_256x64_model.sv fakeram7_128x64_model.sv
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,$(VIEWS_BLOCK) $(VIEWS_SENSOR) $(VIEWS_ARRAYS))

# Cell and macro Liberty of each corner, as the flow reads them. The arrays have only a typical view.
VIEWS_LIBS_SS = $$(SLOW_LIB_FILES)
VIEWS_LIBS_FF = $$(FAST_LIB_FILES)
VIEWS_LIBS_TT = $$(TC_NLDM_LIB_FILES) $(VIEWS_KIT)/lib/NLDM/fakeram_256x64.lib \
	$(VIEWS_KIT)/lib/NLDM/fakeram7_128x64.lib $(CURDIR)/views/td_sensor_tt.lib

.PHONY: views views-check views-check-broken compare-lef

views: $(VIEW_FILES)
	FLOW_HOME=$(FLOW_HOME) bash scripts/check_views.sh $(VIEWS_DIR)

views-check:
	FLOW_HOME=$(FLOW_HOME) bash scripts/check_views.sh $(VIEWS_DIR)

# each read-back check on a copy of the views with one of them broken
views-check-broken:
	FLOW_HOME=$(FLOW_HOME) bash scripts/check_views_broken.sh $(VIEWS_DIR) build/views_broken

# stream and netlist as built and signed off
$(VIEWS_DIR)/pickaxe_mmu.gds: $(VIEWS_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pickaxe_mmu.v: $(VIEWS_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $(VIEWS_SOURCE)/6_final.v $@

# abstract
$(VIEWS_DIR)/pickaxe_mmu.lef: $(VIEWS_SOURCE)/6_final.gds flow/views_abstract.tcl
	mkdir -p $(@D)
	VIEWS_ODB=$(VIEWS_SOURCE)/6_final.odb VIEWS_LEF=$@ openroad -no_init -no_splash -threads 1 -exit flow/views_abstract.tcl

# parasitics and the early and late timing models, one corner a session
$(VIEWS_DIR)/pickaxe_mmu_%_early.lib $(VIEWS_DIR)/pickaxe_mmu_%_late.lib $(VIEWS_DIR)/pickaxe_mmu_%.spef: $(VIEWS_SOURCE)/6_final.gds $(VIEWS_CONSTRAINTS)/func.sdc flow/views_timing.tcl
	mkdir -p $(@D)
	$(FLOW_ORFS) NUM_CORES=$(VIEWS_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$* $*_LIB_FILES='$(VIEWS_LIBS_$*)' VIEWS_ODB=$(abspath $(VIEWS_SOURCE))/6_final.odb \
	  VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_SDC=$(abspath $(VIEWS_CONSTRAINTS))/func.sdc

# Each mode's constraints as sign-off reads them, written out whole so that they source nothing.
# The port delays count from the register nearest the mean arrival of the typical corner's tree.
$(VIEWS_DIR)/pickaxe_mmu_%.sdc: $(VIEWS_CONSTRAINTS)/%.sdc flow/views_constraints.tcl $(VIEWS_DIR)/pickaxe_mmu_TT.spef
	$(FLOW_ORFS) NUM_CORES=$(VIEWS_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/views_constraints.tcl RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=TT TT_LIB_FILES='$(VIEWS_LIBS_TT)' VIEWS_ODB=$(abspath $(VIEWS_SOURCE))/6_final.odb \
	  VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_MODE=$* VIEWS_CONSTRAINTS=$(abspath $<)

# sensor and array views, which the block's netlist and GDS instantiate
$(VIEWS_DIR)/td_sensor%: views/td_sensor%
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/td_sensor_stimulus.sv: tb/td_sensor_stimulus.sv
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/fakeram%_model.sv: views/fakeram%_model.sv
	mkdir -p $(@D)
	cp $< $@

# the sensor's pins from its Liberty, and nothing else
$(VIEWS_DIR)/td_sensor_stub.v: views/td_sensor_tt.lib
	mkdir -p $(@D)
	yosys -q -p 'read_liberty -lib $<; write_verilog -noattr -blackboxes $@'

# outline and pins against release 1.2's abstract, taken from a build of its commit
RELEASE_1_2_LEF ?= build/release_1_2/views/pickaxe_mmu.lef
compare-lef: $(VIEWS_DIR)/pickaxe_mmu.lef
	python3 scripts/compare_lef.py $(RELEASE_1_2_LEF) $(VIEWS_DIR)/pickaxe_mmu.lef
