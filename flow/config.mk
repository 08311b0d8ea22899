export DESIGN_NAME = pickaxe_mmu
export DESIGN_NICKNAME = pickaxe_mmu
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
KIT_DIR = $(FLOW_HOME)/platforms/asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/pickaxe_pkg.sv $(filter-out %/pickaxe_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_TOP_PARAMS = $(if $(WALK_SLOTS),WALK_SLOTS $(WALK_SLOTS))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Adders are left to abc, which maps them for speed, instead of to the kit's full-adder cells.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The front end names each instance's module after its path, so both walkers are kept by name.
# They stay two complete copies, which synthesis would otherwise merge into one.
export SYNTH_KEEP_MODULES = pickaxe_walker$$pickaxe_mmu.u_walk.u_walker_a \
                            pickaxe_walker$$pickaxe_mmu.u_walk.u_walker_b

# macros
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram_256x64.lef \
                         $(KIT_DIR)/lef/fakeram7_128x64.lef \
                         $(PROJECT_DIR)/views/td_sensor.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(KIT_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PROJECT_DIR)/views/td_sensor_ss.lib

# corners for timing repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(KIT_DIR)/lib/NLDM/fakeram7_128x64.lib \
                        $(PROJECT_DIR)/views/td_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(KIT_DIR)/lib/NLDM/fakeram7_128x64.lib \
                        $(PROJECT_DIR)/views/td_sensor_ff.lib

# The routed-block repair also reads the typical corner, at which sign-off limits clock slew.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                           $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib \
                           $(KIT_DIR)/lib/NLDM/fakeram7_128x64.lib \
                           $(PROJECT_DIR)/views/td_sensor_tt.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan_setup.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/drop_sensor_halo.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/power_grid.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/grid_joins.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# scan chains and clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_setup.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_repair.tcl
# The flow unsets SDC_FILE before the tree stage, and the repair after the tree reads the
# constraints again to take the port budgets from the built tree.
export FLOW_CONSTRAINTS = $(PROJECT_DIR)/constraints/func.sdc

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The kit ships no layout for the arrays, and the sensor is a black box.
export GDS_ALLOW_EMPTY = fakeram.*|td_sensor

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report_rc.tcl
