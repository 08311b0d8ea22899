SHELL := /bin/bash
CONFIG := signoff/pickaxe_mmu.toml
SIGNOFF_CORES ?= 8

.PHONY: bench function model model-test cases early check-floorplan ci reset-states register-crossing tests-1.1 tests-2.0 scan-wiring picture scan-flush check-routed check-walkers power-sources signoff clock-report final-picture

# function group on the RTL
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# reference model and bench inputs
model-test:
	python3 -m unittest discover -s model

cases:
	python3 model/generate_cases.py

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

include flow/flow.mk
include flow/views.mk

early: place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py $(PLACED_ODB)

ci: model-test reset-states register-crossing function ci-flow
	bash scripts/reset_states.sh synthesized
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(GLOBAL_PLACED_ODB) --out build/signoff/early
	python3 scripts/check_floorplan.py $(GLOBAL_PLACED_ODB)

# four-state reset check in Icarus, on the RTL as written and as elaborated
reset-states:
	bash scripts/reset_states.sh rtl elaborated

# core reset swept across the register crossing's answer in Icarus, with a slow done path
register-crossing:
	bash scripts/check_register_crossing.sh

# The power-on tests on release 1.1's RTL, where they are meant to fail. Each runs whatever the
# others give, and the target fails if any of them fails.
RELEASED_COMMIT = 3bb086c
RELEASED_SOURCE = build/released_1_1
tests-1.1:
	bash scripts/released_source.sh $(RELEASED_SOURCE) $(RELEASED_COMMIT)
	status=0; \
	signoff run $(CONFIG) -D design=$(RELEASED_SOURCE).json -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_1.1 || status=1; \
	RESET_STATES_BUILD=$(CURDIR)/build/reset_states_1.1_rtl bash $(RELEASED_SOURCE)/scripts/check_reset_states.sh || status=1; \
	RESET_STATES_BUILD=$(CURDIR)/build/reset_states_1.1_elaborated bash $(RELEASED_SOURCE)/scripts/check_reset_states.sh --elaborated || status=1; \
	exit $$status

# The repairs' tests on release 2.0's RTL before the repairs, commit ebbac4d, where the bench's
# directed cases stray_responses, purged_install and fair_completion and the register crossing
# sweep are meant to fail. Both run whatever the other gives, and the target fails if either fails.
UNREPAIRED_COMMIT = ebbac4d
UNREPAIRED_SOURCE = build/unrepaired_2_0
tests-2.0:
	bash scripts/released_source.sh $(UNREPAIRED_SOURCE) $(UNREPAIRED_COMMIT)
	status=0; \
	signoff run $(CONFIG) -D design=$(UNREPAIRED_SOURCE).json -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_2.0 || status=1; \
	REGISTER_CROSSING_BUILD=$(CURDIR)/build/register_crossing_2.0 bash $(UNREPAIRED_SOURCE)/scripts/check_register_crossing.sh || status=1; \
	exit $$status

# layout pictures for runs/, of the placed design and of the final layout
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_128x64.lef views/td_sensor.lef
picture: place
	ODB=$(PLACED_ODB) DEF=build/placed.def openroad -no_init -exit scripts/write_def.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/placed.def runs/placement.png $(PICTURE_LEFS)

final-picture: gds
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(FLOW_RESULTS)/6_final.def runs/layout.png $(PICTURE_LEFS)

# scan flush on the stitched database
scan-flush: cts
	python3 scripts/scan_flush.py $(CTS_ODB)

# own checks of the routed block, the sensor drop from the sign-off run's report
check-routed: route
	status=0; \
	python3 scripts/check_routed.py $(ROUTED_ODB) || status=1; \
	python3 scripts/check_sensor_drop.py build/signoff/pickaxe_mmu || status=1; \
	exit $$status

# each chain's flops and flop-to-flop wiring on the final block
SCAN_WIRING_ODB ?= $(FINAL_ODB)
scan-wiring:
	openroad -python -exit scripts/scan_wiring.py $(SCAN_WIRING_ODB)

# two complete walkers on the routed block
check-walkers: route
	openroad -python -exit scripts/check_walkers.py $(ROUTED_ODB)

# clock insertion, skew and port registers against the mean, one corner a session
CLOCK_REPORT_ODB ?= $(FINAL_ODB)
clock-report:
	for corner in slow fast; do \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    CORNERS=$$corner CLOCK_REPORT_ODB=$(abspath $(CLOCK_REPORT_ODB)) || exit 1; \
	done

# Bump feed points for sign-off, from the final database. Sign-off compares the committed copy
# with the one built here, and power-sources renews the committed copy.
build/power_sources.toml: $(FINAL_GDS)
	openroad -python -exit scripts/power_sources.py $(FINAL_ODB) $@

power-sources: build/power_sources.toml
	cp build/power_sources.toml signoff/power_sources.toml

# Every result from the checkout to GDS, the whole sign-off run and the project's own checks on
# the final database. All of them run whatever the others give, and the target fails if any of
# them failed.
signoff: gds build/power_sources.toml
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/pickaxe_mmu || status=1; \
	python3 scripts/check_routed.py $(FINAL_ODB) || status=1; \
	python3 scripts/check_sensor_drop.py build/signoff/pickaxe_mmu || status=1; \
	openroad -python -exit scripts/check_walkers.py $(FINAL_ODB) || status=1; \
	python3 scripts/scan_flush.py $(FINAL_ODB) --work build/scan_flush_final || status=1; \
	bash scripts/reset_states.sh || status=1; \
	exit $$status
