ECO_NAME = reset_order
ECO_CONFIG = signoff/pickaxe_mmu_$(ECO_NAME).toml
ECO_SOURCE = build/eco/$(ECO_NAME)
ECO_VARIANT = $(FLOW_VARIANT)_$(ECO_NAME)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/pickaxe_mmu/$(ECO_VARIANT)
ECO_KEYS = $(FLOW_WORK)/keys/$(ECO_VARIANT)
ECO_SYNTH = $(ECO_RESULTS)/1_2_yosys.v
ECO_ROUTED_ODB = $(ECO_RESULTS)/5_route.odb
ECO_ODB = $(ECO_RESULTS)/6_final.odb
ECO_GDS = $(ECO_RESULTS)/6_final.gds

# The patched copy's sources are listed by the shell when a recipe runs, since make's own
# wildcard may keep a listing from before the copy was laid.
ECO_VERILOG = $(abspath $(ECO_SOURCE))/rtl/pickaxe_pkg.sv \
	$(filter-out %/pickaxe_pkg.sv,$(sort $(shell ls $(abspath $(ECO_SOURCE))/rtl/*.sv 2>/dev/null)))
ECO_CONSTRAINTS = $(abspath $(ECO_SOURCE))/constraints/func.sdc

ECO_ORFS = $(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES='$(ECO_VERILOG)' \
	SDC_FILE=$(ECO_CONSTRAINTS) FLOW_CONSTRAINTS=$(ECO_CONSTRAINTS)

.PHONY: eco-source eco-synth eco eco-bench eco-reset-states eco-tests-released eco-arrivals

eco-source: $(ECO_SOURCE).json
eco-synth: $(ECO_SYNTH)
eco: $(ECO_GDS)

# The change is a patch of the design, RTL and constraints, and one of the bench and the
# four-state check. The second alone, on the released RTL, gives the tests as they ran on 1.1.
ECO_PATCHES = eco/$(ECO_NAME)_design.patch eco/$(ECO_NAME)_bench.patch
ECO_SOURCE_INPUTS = eco/source.sh design.json $(wildcard rtl/*.sv tb/*.sv tests/*.sv scripts/*.sh constraints/*.sdc views/*.sv)

$(ECO_SOURCE).json: $(ECO_PATCHES) $(ECO_SOURCE_INPUTS)
	bash eco/source.sh $(ECO_SOURCE) $(ECO_PATCHES)

build/eco/released.json: eco/$(ECO_NAME)_bench.patch $(ECO_SOURCE_INPUTS)
	bash eco/source.sh build/eco/released eco/$(ECO_NAME)_bench.patch

$(ECO_SOURCE)/constraints/%.sdc: $(ECO_SOURCE).json ;

# stage keys
$(ECO_KEYS)/synth.key: $(ECO_SOURCE).json FORCE
	@$(FLOW_KEY) synth $@ -- $(ECO_ORFS) -s

$(ECO_KEYS)/eco.key: $(ECO_SOURCE).json $(FINAL_GDS) FORCE
	@$(FLOW_KEY) eco $@ eco/$(ECO_NAME).tcl eco/$(ECO_NAME)_check.tcl eco/$(ECO_NAME)_report.tcl eco/held_route.tcl \
	  eco/change_markers.tcl $(FINAL_ODB) \
	  $(ECO_CONSTRAINTS) $(FLOW_CORNER_SETTINGS) -- $(ECO_ORFS) -s

$(ECO_KEYS)/final.key: FORCE
	@$(FLOW_KEY) final $@ flow/stream_out.py $(FLOW_CORNER_SETTINGS) -- $(ECO_ORFS) -s

# synthesis of the patched design, which equivalence reads
$(ECO_SYNTH): $(ECO_KEYS)/synth.key
	$(ECO_ORFS) do-yosys-canonicalize do-yosys

# the change on the released database, then the final report and the stream without dates
# The change is routed, and checked in a session of its own. If the check finds markers that the
# change made, the change is made and routed again from the released database around them, and
# checked again. The report stops on any marker left.
ECO_ROUTE = $(ECO_ORFS) $(FLOW_ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME).tcl \
	ECO_START=$(abspath $(FINAL_ODB))
ECO_CHECK = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME)_check.tcl

$(ECO_ROUTED_ODB): $(ECO_KEYS)/eco.key
	$(ECO_ROUTE) RUN_LOG_NAME_STEM=5_eco_$(ECO_NAME)
	$(ECO_CHECK) RUN_LOG_NAME_STEM=5_eco_$(ECO_NAME)_check
	if ! grep -q '^set markers {}$$' $(ECO_RESULTS)/5_2_route_markers.tcl; then \
	  cp $(ECO_RESULTS)/5_2_route_markers.tcl $(ECO_RESULTS)/5_2_route_first_markers.tcl; \
	  $(ECO_ROUTE) RUN_LOG_NAME_STEM=5_eco_$(ECO_NAME)_again ECO_MARKERS=$(abspath $(ECO_RESULTS))/5_2_route_first_markers.tcl && \
	  $(ECO_CHECK) RUN_LOG_NAME_STEM=5_eco_$(ECO_NAME)_check_again; \
	fi
	$(ECO_ORFS) $(FLOW_ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME)_report.tcl RUN_LOG_NAME_STEM=5_eco_$(ECO_NAME)_report \
	  ECO_CONSTRAINTS=$(ECO_CONSTRAINTS)

$(ECO_GDS): $(ECO_ROUTED_ODB) $(ECO_KEYS)/final.key
	$(ECO_ORFS) do-finish do-gds
	$${PYTHON_EXE:-python3} flow/stream_out.py $@

# function groups of the changed design, as CI runs them
eco-bench: $(ECO_SOURCE).json
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco_bench

# The change's tests on the released RTL and its synthesized netlist, where they are meant to
# fail. Each runs whatever the other gives, and the target fails if either fails.
eco-tests-released: build/eco/released.json synth
	status=0; \
	signoff run $(ECO_CONFIG) -D source=released -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco_bench_released || status=1; \
	RESET_STATES_BUILD=$(CURDIR)/build/eco/reset_states_released_rtl bash build/eco/released/scripts/check_reset_states.sh || status=1; \
	RESET_STATES_BUILD=$(CURDIR)/build/eco/reset_states_released_elaborated bash build/eco/released/scripts/check_reset_states.sh \
	  --elaborated || status=1; \
	RESET_STATES_BUILD=$(CURDIR)/build/eco/reset_states_released_synthesized bash build/eco/released/scripts/check_reset_states.sh \
	  --netlist $(abspath $(FLOW_RESULTS))/1_2_yosys.v || status=1; \
	exit $$status

# bump feed points of the changed layout, which sign-off compares with the committed ones
build/eco/power_sources.toml: $(ECO_GDS)
	openroad -python -exit scripts/power_sources.py $(ECO_ODB) $@

# four-state reset check of the change, after the scan flush of the changed database
ECO_RESET_STATES = bash eco/reset_states.sh

# the same on the patched RTL alone, as CI runs it
eco-reset-states: $(ECO_SOURCE).json
	bash eco/reset_states.sh rtl elaborated

# the APB side's handshake levels at the core's first stages against presetn at the change's
# first flop, one corner a session
eco-arrivals: $(ECO_GDS)
	for corner in slow fast; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/crossing_arrivals.tcl RUN_LOG_NAME_STEM=crossing_arrivals_$$corner \
	    CORNERS=$$corner ECO_ODB=$(abspath $(ECO_ODB)) ECO_SPEF=$(abspath $(ECO_RESULTS))/6_final.spef || exit 1; \
	done
