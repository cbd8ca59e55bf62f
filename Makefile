SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

LEVELS := vsf_quadrant vsf_top

# RTL files of a level
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# CONTENT STAMPS
# A stamp is rewritten only when the checksums of its inputs change. Each make
# writes its own temporary file, since recursive makes may check one stamp at once.
# A stage then reruns for new content and never for a new date.
build/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@next=$@.next.$$$$; { $(or $(STAMP_COMMAND_$*),true); sha256sum $(STAMP_FILES_$*) /dev/null; } > $$next; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi

FORCE:

.PRECIOUS: build/stamps/%.sum

# TOOLS AND STAGES
include tools/tools.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/equiv.mk
# Read eco.mk, eco2.mk, b0_eco.mk and handoff.mk last because they use the levels' result names
-include $(filter-out flow/eco.mk flow/eco2.mk flow/handoff.mk flow/b0_eco.mk,$(wildcard flow/*.mk))
include flow/eco.mk
include flow/eco2.mk
include flow/b0_eco.mk
-include tests/formal/formal.mk

synth: $(foreach level,$(LEVELS),build/synth/$(level)/synth.v)

# Top needs the partition abstract
top-floorplan top-place top-cts top-grt top-route top-final: build/synth/vsf_top/synth.v quadrant-abstract

floorplan: quadrant-floorplan top-floorplan

place: quadrant-place top-place

bench: sim sim-eco sim-b0

# Patched sources first
sim-eco: eco-sources

sim-b0 sim-b0-fault: b0-sources eco-sources

# Floorplan checks at both levels
check: quadrant-check top-check

# SIGN-OFF
# Early sign-off on placed DEF
EARLY_INPUT_vsf_quadrant = $(QUADRANT_RESULTS)/placed.def
EARLY_INPUT_vsf_top = $(TOP_PLACED_DEF)

signoff-early: $(foreach level,$(LEVELS),signoff-early-$(level))

signoff-early-vsf_quadrant: quadrant-place

signoff-early-vsf_top: top-place

signoff-early-%:
	signoff run signoff/$*.toml --early $(EARLY_INPUT_$*) --out build/signoff_early/$*

# Early sign-off of revision B0 with its own configurations on its placed DEFs
b0-signoff-early: b0
	$(MAKE) $(B0_VARS) quadrant-place top-place
	signoff run signoff/vsf_quadrant_b0.toml --early $(B0_QUADRANT_RESULTS)/placed.def --out build/signoff_early/vsf_quadrant_b0
	signoff run signoff/vsf_top_b0.toml --early $(B0_TOP_WORK)/vsf_top_placed.def --out build/signoff_early/vsf_top_b0

# Early sign-off on netlists
signoff-early-synth: $(foreach level,$(LEVELS),signoff-early-synth-$(level))

signoff-early-synth-%: build/synth/%/synth.v
	signoff run signoff/$*.toml --early $< --out build/signoff_early/$*_synth

# Every step runs even after a failure and the target fails at the end,
# to list all failed steps in one pass.
SIGNOFF_STEPS = "signoff run signoff/vsf_quadrant.toml --record --out build/signoff/vsf_quadrant" \
	"signoff run signoff/vsf_top.toml --record --out build/signoff/vsf_top" \
	"signoff run signoff/vsf_top_eco1.toml --record --out build/signoff/vsf_top_eco1" \
	"signoff run signoff/vsf_top_eco2.toml --record --out build/signoff/vsf_top_eco2" \
	"$(MAKE) check" "$(MAKE) quadrant-check-routed" "$(MAKE) top-check-routed" "$(MAKE) own-checks" \
	"$(MAKE) equiv" "$(MAKE) top-clock-insertion" "$(MAKE) flat-timing" "$(MAKE) formal" "$(MAKE) eco-checks" "$(MAKE) eco2-checks" "$(MAKE) eco2-window-end" \
	"$(MAKE) sim" "$(MAKE) sim-eco" "$(MAKE) sim-b0" "$(MAKE) sim-b0-fault" \
	"$(MAKE) route-drc" "python3 flow/route_gate.py" \
	"$(MAKE) handoff-timing" "$(MAKE) handoff-timing-fault" "$(MAKE) eco-timing-fault" "$(MAKE) eco2-stage-fault" \
	"$(MAKE) metal-density" "$(MAKE) metal-density-fault" \
	"signoff run signoff/vsf_quadrant_b0.toml --record --out build/signoff/vsf_quadrant_b0" \
	"signoff run signoff/vsf_top_b0.toml --record --out build/signoff/vsf_top_b0" \
	"signoff run signoff/vsf_quadrant_b0_trial.toml --record --out build/signoff/vsf_quadrant_b0_trial" \
	"signoff run signoff/vsf_top_b0_trial.toml --record --out build/signoff/vsf_top_b0_trial" \
	"$(MAKE) b0-checks" "$(MAKE) b0-spare-check" "$(MAKE) b0-spare-check-fault" "$(MAKE) b0-trial-fault"

# Each step prints its time
signoff: all
	@failed=; for step in $(SIGNOFF_STEPS); do echo "== $$step"; start=$$(date +%s); \
	$$step || failed="$$failed; $$step"; echo "== $$(( $$(date +%s) - start )) s: $$step"; done; \
	if [ -n "$$failed" ]; then echo "FAILED$$failed"; exit 1; fi

# Layout time of each level from its flow logs
level-times:
	python3 flow/level_times.py vsf_quadrant=$(QUADRANT_WORK)/logs/sky130hd/vsf_quadrant/base \
		vsf_top=$(TOP_WORK)/logs/sky130hd/vsf_top/base vsf_top_eco1=$(TOP_WORK)/logs/sky130hd/vsf_top/eco1 \
		vsf_top_eco2=$(TOP_WORK)/logs/sky130hd/vsf_top/eco2 \
		vsf_quadrant_b0=$(B0_QUADRANT_WORK)/logs/sky130hd/vsf_quadrant/base vsf_top_b0=$(B0_TOP_WORK)/logs/sky130hd/vsf_top/base \
		vsf_quadrant_b0_trial=build/trial/vsf_quadrant/logs/sky130hd/vsf_quadrant/trial \
		vsf_top_b0_trial=build/trial/vsf_top/logs/sky130hd/vsf_top/trial

# Release bars against runs/signoff.csv
SIGNOFF_LEVELS := vsf_quadrant vsf_top vsf_top_eco1 vsf_top_eco2 vsf_quadrant_b0 vsf_top_b0 vsf_quadrant_b0_trial vsf_top_b0_trial

signoff-release: all
	@failed=; for level in $(SIGNOFF_LEVELS); do start=$$(date +%s); \
	signoff run signoff/$$level.toml --release --out build/signoff_release/$$level || failed="$$failed $$level"; \
	echo "== $$(( $$(date +%s) - start )) s: $$level"; done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi

# Top supply feed points
power-sources: $(TOP_RESULTS)/6_final.def
	python3 flow/power_sources.py $< signoff/vsf_top_common.toml

# Partition supply feed points
quadrant-power-sources: $(TOP_RESULTS)/6_final.def $(PARTITION_LEF)
	python3 flow/quadrant_power_sources.py $< $(PARTITION_LEF) u_quadrant0 signoff/vsf_quadrant.toml

signoff-config: $(foreach level,$(LEVELS),signoff-config-$(level))

signoff-config-%:
	signoff validate signoff/$*.toml
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff_cfg/$*

all: synth place route handoff picture b0-all

route: quadrant-final quadrant-views top-final eco eco2

# HAND-OFF VIEWS
include flow/handoff.mk

# LAYOUT PICTURE
# README picture from the GDS
picture: doc/vsf_top_routed.png

doc/vsf_top_routed.png: $(ECO2_RESULTS)/6_final.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $< $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp $@ 900

.PHONY: level-times all synth floorplan place route handoff picture power-sources quadrant-power-sources bench check signoff-early signoff signoff-release signoff-config FORCE

# REFERENCE CASES
# Cases match their generator
CASES_DIR := tests/cases
CASES_REFERENCE ?= $(CASES_DIR)

cases:
	python3 $(CASES_DIR)/make_cases.py

cases-check:
	rm -rf build/cases/made
	mkdir -p build/cases/made
	python3 $(CASES_DIR)/make_cases.py build/cases/made
	diff -r -q -x '*.py' -x __pycache__ $(CASES_REFERENCE) build/cases/made
	@echo "cases match their generator"

cases-check-fault:
	rm -rf build/cases/fault
	mkdir -p build/cases
	cp -r $(CASES_DIR) build/cases/fault
	sed -i '2s/^./f/' build/cases/fault/random1_vertex.hex
	! $(MAKE) cases-check CASES_REFERENCE=build/cases/fault > build/cases/fault.log 2>&1
	grep 'random1_vertex.hex differ' build/cases/fault.log

.PHONY: cases cases-check cases-check-fault

# CONTINUOUS INTEGRATION
ci: ci-function ci-layout

# Function runs side by side
ci-function: eco-sources b0-sources
	$(MAKE) -j3 $(foreach level,$(LEVELS),ci-function-$(level)) ci-function-vsf_top_eco1
	signoff run signoff/vsf_top_eco2.toml --only lock,design --out build/ci/vsf_top_eco2_function
	signoff run signoff/vsf_quadrant_b0.toml --only lock,design --out build/ci/vsf_quadrant_b0_function
	signoff run signoff/vsf_top_b0.toml --only lock,design --out build/ci/vsf_top_b0_function
	$(MAKE) formal
	$(MAKE) assertion-faults
	$(MAKE) sim
	$(MAKE) sim-eco
	$(MAKE) sim-b0
	$(MAKE) sim-b0-fault
	$(MAKE) cases-check
	$(MAKE) cases-check-fault

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/ci/$*_function

ci-layout: synth place route
	$(MAKE) check
	$(MAKE) check-faults
	$(MAKE) route-drc
	python3 flow/route_gate.py
	$(MAKE) equiv
	$(MAKE) equiv-fault
	$(MAKE) own-checks
	$(MAKE) own-checks-faults
	$(MAKE) signoff-early
	$(MAKE) top-check-routed
	$(MAKE) quadrant-check-routed
	$(MAKE) eco-checks
	$(MAKE) eco2-checks
	$(MAKE) b0-ci

# Revision B0 through detailed routing and its checks
b0-ci: b0
	$(MAKE) $(B0_VARS) check route-drc own-checks quadrant-check-routed top-check-routed
	$(MAKE) b0-route-gates
	$(MAKE) b0-signoff-early
	$(MAKE) $(B0_VARS) equiv-vsf_quadrant
	$(MAKE) b0-equiv-b0-top
	$(MAKE) b0-spare-check

# One planted fault per check
FAULTS := build/faults
ROUTED_FAULT = FAULT_INPUT=$(TOP_RESULTS)/6_final.odb $(PNR_BATCH) tests/faults/odb_fault.tcl

# The spliced chain fault keeps its own order file in a separate work folder, where the check reads it.
# Settings faults read copies of the placed designs to avoid a new layout under the changed settings.
FAULT_CHAIN_WORK := $(FAULTS)/quadrant_chain
FAULT_CHAIN_ORDER := $(FAULT_CHAIN_WORK)/results/sky130hd/vsf_quadrant/base/scan_chains.tsv

check-faults: quadrant-place top-place top-final $(TOP_WORK)/logs/sky130hd/vsf_top/base/5_2_route_drc.rpt
	mkdir -p $(FAULTS)
	python3 tests/faults/def_fault.py $(QUADRANT_RESULTS)/placed.def $(FAULTS)/quadrant_pin.def pin-across hist_valid
	! $(MAKE) quadrant-check QUADRANT_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/quadrant_pin.def > $(FAULTS)/quadrant_pin.log 2>&1
	grep 'FAIL pin_edges' $(FAULTS)/quadrant_pin.log
	grep -x '1 checks failed' $(FAULTS)/quadrant_pin.log
	python3 tests/faults/def_fault.py $(QUADRANT_RESULTS)/placed.def $(FAULTS)/quadrant_utilization.def copy-cells '__a[0-9]'
	! $(MAKE) quadrant-check QUADRANT_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/quadrant_utilization.def > $(FAULTS)/quadrant_utilization.log 2>&1
	grep 'FAIL utilization' $(FAULTS)/quadrant_utilization.log
	grep -x '1 checks failed' $(FAULTS)/quadrant_utilization.log
	python3 tests/faults/def_fault.py $(QUADRANT_RESULTS)/placed.def $(FAULTS)/quadrant_outline.def split-east 40
	! $(MAKE) quadrant-check QUADRANT_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/quadrant_outline.def > $(FAULTS)/quadrant_outline.log 2>&1
	grep 'FAIL outline' $(FAULTS)/quadrant_outline.log
	grep -x '1 checks failed' $(FAULTS)/quadrant_outline.log
	python3 tests/faults/def_fault.py $(QUADRANT_RESULTS)/placed.def $(FAULTS)/quadrant_layer.def add-strap VPWR met5
	! $(MAKE) quadrant-check QUADRANT_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/quadrant_layer.def > $(FAULTS)/quadrant_layer.log 2>&1
	grep 'FAIL routing_layers' $(FAULTS)/quadrant_layer.log
	grep -x '1 checks failed' $(FAULTS)/quadrant_layer.log
	python3 tests/faults/def_fault.py $(QUADRANT_RESULTS)/placed.def $(FAULTS)/quadrant_clock.def move-clock rst_n
	! $(MAKE) quadrant-check QUADRANT_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/quadrant_clock.def > $(FAULTS)/quadrant_clock.log 2>&1
	grep 'FAIL scan_chains: chain [0-9]* mixes clocks' $(FAULTS)/quadrant_clock.log
	grep -x '1 checks failed' $(FAULTS)/quadrant_clock.log
	mkdir -p $(dir $(FAULT_CHAIN_ORDER))
	python3 tests/faults/def_fault.py $(QUADRANT_RESULTS)/placed.def $(FAULTS)/quadrant_chain.def splice-chains 0 1 \
		$(QUADRANT_RESULTS)/scan_chains.tsv $(FAULT_CHAIN_ORDER)
	! $(MAKE) quadrant-check QUADRANT_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/quadrant_chain.def QUADRANT_WORK=$(CURDIR)/$(FAULT_CHAIN_WORK) \
		> $(FAULTS)/quadrant_chain.log 2>&1
	grep 'FAIL scan_chains: chain 0 holds [0-9]* flops, over' $(FAULTS)/quadrant_chain.log
	grep -x '1 checks failed' $(FAULTS)/quadrant_chain.log
	cp $(QUADRANT_RESULTS)/placed.def $(FAULTS)/quadrant_settings.def
	sed 's/^export SCAN_CHAIN_LIMIT = 1000$$/export SCAN_CHAIN_LIMIT = 1200/' $(QUADRANT_CONFIG) > $(FAULTS)/quadrant_limit.mk
	! $(MAKE) quadrant-check QUADRANT_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/quadrant_settings.def QUADRANT_CONFIG=$(CURDIR)/$(FAULTS)/quadrant_limit.mk \
		> $(FAULTS)/quadrant_limit.log 2>&1
	grep 'FAIL scan_chains: setting SCAN_CHAIN_LIMIT 1200' $(FAULTS)/quadrant_limit.log
	grep -x '1 checks failed' $(FAULTS)/quadrant_limit.log
	sed 's/^export CORE_UTILIZATION = 60$$/export CORE_UTILIZATION = 66/' $(QUADRANT_CONFIG) > $(FAULTS)/quadrant_start.mk
	! $(MAKE) quadrant-check QUADRANT_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/quadrant_settings.def QUADRANT_CONFIG=$(CURDIR)/$(FAULTS)/quadrant_start.mk \
		> $(FAULTS)/quadrant_start.log 2>&1
	grep 'FAIL utilization: .*setting CORE_UTILIZATION 66' $(FAULTS)/quadrant_start.log
	grep -x '1 checks failed' $(FAULTS)/quadrant_start.log
	python3 tests/faults/def_fault.py $(TOP_PLACED_DEF) $(FAULTS)/top_macro.def turn-macro sky130_sram_2kbyte_1rw1r_32x512_8
	! $(MAKE) top-check TOP_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/top_macro.def > $(FAULTS)/top_macro.log 2>&1
	grep 'FAIL macro_orientation' $(FAULTS)/top_macro.log
	grep 'FAIL floorplan check: 1 items' $(FAULTS)/top_macro.log
	python3 tests/faults/def_fault.py $(TOP_PLACED_DEF) $(FAULTS)/top_clock.def move-clock axi_clk
	! $(MAKE) top-check TOP_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/top_clock.def > $(FAULTS)/top_clock.log 2>&1
	grep 'FAIL scan_chains: chain [0-9]* mixes clocks' $(FAULTS)/top_clock.log
	grep 'FAIL floorplan check: 1 items' $(FAULTS)/top_clock.log
	python3 tests/faults/def_fault.py $(TOP_PLACED_DEF) $(FAULTS)/top_channel.def split-east 1
	! $(MAKE) top-check TOP_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/top_channel.def > $(FAULTS)/top_channel.log 2>&1
	grep 'FAIL plain_channels' $(FAULTS)/top_channel.log
	grep 'FAIL floorplan check: 1 items' $(FAULTS)/top_channel.log
	python3 tests/faults/def_fault.py $(TOP_PLACED_DEF) $(FAULTS)/top_halo.def cell-in-halo u_seed_controller0.seed_list.u_sram.u_macro
	! $(MAKE) top-check TOP_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/top_halo.def > $(FAULTS)/top_halo.log 2>&1
	grep 'FAIL keepouts' $(FAULTS)/top_halo.log
	grep 'FAIL floorplan check: 1 items' $(FAULTS)/top_halo.log
	python3 tests/faults/def_fault.py $(TOP_PLACED_DEF) $(FAULTS)/top_orientation.def set-orient u_quadrant1 N
	! $(MAKE) top-check TOP_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/top_orientation.def > $(FAULTS)/top_orientation.log 2>&1
	grep 'FAIL partition_orientation' $(FAULTS)/top_orientation.log
	grep 'FAIL floorplan check: 1 items' $(FAULTS)/top_orientation.log
	python3 tests/faults/def_fault.py $(TOP_PLACED_DEF) $(FAULTS)/top_chain.def splice-chains 25 26
	! $(MAKE) top-check TOP_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/top_chain.def > $(FAULTS)/top_chain.log 2>&1
	grep 'FAIL scan_chains: chain 25 holds [0-9]* registers, over' $(FAULTS)/top_chain.log
	grep 'FAIL floorplan check: 1 items' $(FAULTS)/top_chain.log
	cp $(TOP_PLACED_DEF) $(FAULTS)/top_settings.def
	! $(MAKE) top-check TOP_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/top_settings.def SCAN_CHAIN_LIMIT=1200 > $(FAULTS)/top_limit.log 2>&1
	grep 'FAIL scan_chains: setting SCAN_CHAIN_LIMIT 1200' $(FAULTS)/top_limit.log
	grep 'FAIL floorplan check: 1 items' $(FAULTS)/top_limit.log
	python3 tests/faults/def_fault.py $(TOP_PLACED_DEF) $(FAULTS)/top_links.def swap-pins link0_ link1_
	! $(MAKE) top-check TOP_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/top_links.def > $(FAULTS)/top_links.log 2>&1
	grep 'FAIL pin_edges: link0 pins are not all north of link1 pins' $(FAULTS)/top_links.log
	grep 'FAIL floorplan check: 1 items' $(FAULTS)/top_links.log
	! $(MAKE) top-check TOP_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/top_settings.def MAX_ROUTING_LAYER=met4 > $(FAULTS)/top_layers.log 2>&1
	grep 'FAIL routing_layers: flow routes on met1 to met4' $(FAULTS)/top_layers.log
	grep 'FAIL floorplan check: 1 items' $(FAULTS)/top_layers.log
	python3 tests/faults/def_fault.py $(TOP_PLACED_DEF) $(FAULTS)/top_feed.def trim-straps VDD met5
	! $(MAKE) top-check TOP_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/top_feed.def > $(FAULTS)/top_feed.log 2>&1
	grep 'FAIL power_feed: no met5 strap of VDD runs from the west edge to the east edge' $(FAULTS)/top_feed.log
	grep 'FAIL floorplan check: 1 items' $(FAULTS)/top_feed.log
	FAULT=unroute FAULT_TARGET=vertex_valid FAULT_OUTPUT=$(FAULTS)/routed_open.odb $(ROUTED_FAULT)
	! $(MAKE) top-check-routed TOP_CHECK_ROUTED=$(CURDIR)/$(FAULTS)/routed_open.odb > $(FAULTS)/routed_open.log 2>&1
	grep 'FAIL signal_routing' $(FAULTS)/routed_open.log
	grep -x '1 checks failed' $(FAULTS)/routed_open.log
	FAULT=shift FAULT_TARGET=vertex_valid FAULT_VALUE=0.23 FAULT_OUTPUT=$(FAULTS)/routed_site.odb $(ROUTED_FAULT)
	! $(MAKE) top-check-routed TOP_CHECK_ROUTED=$(CURDIR)/$(FAULTS)/routed_site.odb > $(FAULTS)/routed_site.log 2>&1
	grep 'FAIL placement' $(FAULTS)/routed_site.log
	grep -x '1 checks failed' $(FAULTS)/routed_site.log
	FAULT=shift FAULT_TARGET=u_seed_controller0.seed_list.u_sram.u_macro FAULT_VALUE=0.001 FAULT_OUTPUT=$(FAULTS)/routed_macro.odb $(ROUTED_FAULT)
	! $(MAKE) top-check-routed TOP_CHECK_ROUTED=$(CURDIR)/$(FAULTS)/routed_macro.odb > $(FAULTS)/routed_macro.log 2>&1
	grep 'FAIL macros' $(FAULTS)/routed_macro.log
	grep -x '1 checks failed' $(FAULTS)/routed_macro.log
	FAULT=disconnect FAULT_TARGET=vertex_valid FAULT_VALUE=VPWR FAULT_OUTPUT=$(FAULTS)/routed_supply.odb $(ROUTED_FAULT)
	! $(MAKE) top-check-routed TOP_CHECK_ROUTED=$(CURDIR)/$(FAULTS)/routed_supply.odb > $(FAULTS)/routed_supply.log 2>&1
	grep 'FAIL supply_pins' $(FAULTS)/routed_supply.log
	grep -x '1 checks failed' $(FAULTS)/routed_supply.log
	FAULT=float-rail FAULT_TARGET=vertex_valid FAULT_VALUE=VDD FAULT_OUTPUT=$(FAULTS)/routed_rail.odb $(ROUTED_FAULT)
	! $(MAKE) top-check-routed TOP_CHECK_ROUTED=$(CURDIR)/$(FAULTS)/routed_rail.odb > $(FAULTS)/routed_rail.log 2>&1
	grep 'FAIL power_grid: VDD' $(FAULTS)/routed_rail.log
	grep -x '1 checks failed' $(FAULTS)/routed_rail.log
	rm -f $(FAULTS)/routed_*.odb
	python3 tests/faults/report_fault.py $(TOP_WORK)/logs/sky130hd/vsf_top/base $(FAULTS)/route_reports 1
	! python3 flow/route_gate.py vsf_top $(FAULTS)/route_reports > $(FAULTS)/route_drc.log 2>&1
	grep 'FAIL vsf_top router DRC violations: 1' $(FAULTS)/route_drc.log
	grep -x 'route gate: 1 failed' $(FAULTS)/route_drc.log
	python3 tests/faults/report_fault.py $(TOP_ROUTE_LOGS) $(FAULTS)/route_listing 0 vertex_valid
	! python3 flow/route_gate.py vsf_top $(FAULTS)/route_listing > $(FAULTS)/route_listing.log 2>&1
	grep 'FAIL vsf_top uncounted router violation: Short between net:vertex_valid' $(FAULTS)/route_listing.log
	grep -x 'route gate: 1 failed' $(FAULTS)/route_listing.log
	python3 tests/faults/report_fault.py $(TOP_ROUTE_LOGS) $(FAULTS)/route_slew 0 slew
	! python3 flow/route_gate.py vsf_top $(FAULTS)/route_slew > $(FAULTS)/route_slew.log 2>&1
	grep 'FAIL vsf_top pins over the slew limit: 1' $(FAULTS)/route_slew.log
	grep -x 'route gate: 1 failed' $(FAULTS)/route_slew.log
	python3 tests/faults/report_fault.py $(TOP_ROUTE_LOGS) $(FAULTS)/route_setup 0 setup
	! python3 flow/route_gate.py vsf_top $(FAULTS)/route_setup > $(FAULTS)/route_setup.log 2>&1
	grep 'FAIL vsf_top setup WNS (ns): -0.1' $(FAULTS)/route_setup.log
	grep -x 'route gate: 1 failed' $(FAULTS)/route_setup.log

.PHONY: ci ci-function ci-layout check-faults b0-ci b0-signoff-early

# ROUTER RULE LISTING
# Violations outside the router count
QUADRANT_ROUTE_LOGS := $(QUADRANT_WORK)/logs/sky130hd/vsf_quadrant/base
TOP_ROUTE_LOGS := $(TOP_WORK)/logs/sky130hd/vsf_top/base
ECO_ROUTE_LOGS := $(TOP_WORK)/logs/sky130hd/vsf_top/$(ECO_VARIANT)
ROUTE_DRC_LIST = ROUTE_DRC_DATABASE=$< ROUTE_DRC_REPORT=$@ $(PNR_BATCH) -threads 4 flow/route_drc.tcl > $@.log 2>&1 \
	&& test -f $@

$(QUADRANT_ROUTE_LOGS)/5_2_route_drc.rpt: $(QUADRANT_RESULTS)/5_2_route.odb flow/route_drc.tcl
	$(ROUTE_DRC_LIST)

$(TOP_ROUTE_LOGS)/5_2_route_drc.rpt: $(TOP_RESULTS)/5_2_route.odb flow/route_drc.tcl
	$(ROUTE_DRC_LIST)

$(ECO_ROUTE_LOGS)/5_2_route_drc.rpt: $(ECO_RESULTS)/5_2_route.odb flow/route_drc.tcl
	$(ROUTE_DRC_LIST)

route-drc: $(QUADRANT_ROUTE_LOGS)/5_2_route_drc.rpt $(TOP_ROUTE_LOGS)/5_2_route_drc.rpt

.PHONY: route-drc
