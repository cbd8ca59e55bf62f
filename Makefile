SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

LEVELS := vsf_quadrant vsf_top

# RTL of a level, in the order that its design file gives
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# CONTENT STAMPS
# A stamp is rewritten only when the checksums of its inputs change, so a stage is redone for new content and never for a new date.
# A set names its files in STAMP_FILES_name and may add a command's output, such as a tool version, in STAMP_COMMAND_name.
build/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@{ $(or $(STAMP_COMMAND_$*),true); sha256sum $(STAMP_FILES_$*) /dev/null; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

FORCE:

.PRECIOUS: build/stamps/%.sum

# TOOLS AND STAGES
include tools/tools.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/equiv.mk
-include $(wildcard flow/*.mk)
-include tests/formal/formal.mk

synth: $(foreach level,$(LEVELS),build/synth/$(level)/synth.v)

# The top is laid out around the placed partition's abstract and timing view
top-floorplan top-place top-cts top-grt top-route top-final: build/synth/vsf_top/synth.v quadrant-abstract

floorplan: quadrant-floorplan top-floorplan

place: quadrant-place top-place

bench: sim

# The project's own checks
check: quadrant-check top-check

# SIGN-OFF
# Early sign-off reads each level's placed DEF
EARLY_INPUT_vsf_quadrant = $(QUADRANT_RESULTS)/placed.def
EARLY_INPUT_vsf_top = $(TOP_PLACED_DEF)

signoff-early: $(foreach level,$(LEVELS),signoff-early-$(level))

signoff-early-vsf_quadrant: quadrant-place

signoff-early-vsf_top: top-place

signoff-early-%:
	signoff run signoff/$*.toml --early $(EARLY_INPUT_$*) --out build/signoff_early/$*

# The same on the synthesized netlists, before any layout
signoff-early-synth: $(foreach level,$(LEVELS),signoff-early-synth-$(level))

signoff-early-synth-%: build/synth/%/synth.v
	signoff run signoff/$*.toml --early $< --out build/signoff_early/$*_synth

# The partition signs off first, since the top reads its views
signoff: all
	signoff run signoff/vsf_quadrant.toml --out build/signoff/vsf_quadrant
	signoff run signoff/vsf_top.toml --out build/signoff/vsf_top
	$(MAKE) own-checks equiv top-clock-insertion flat-timing formal
	python3 flow/route_gate.py

# The same two runs with the release bars, which compare the figures with runs/signoff.csv
# and allow no open item
signoff-release: all
	signoff run signoff/vsf_quadrant.toml --release --out build/signoff_release/vsf_quadrant
	signoff run signoff/vsf_top.toml --release --out build/signoff_release/vsf_top

# The top's supply feed points, at both ends of each met5 strap of the routed top
power-sources: $(TOP_RESULTS)/6_final.def
	python3 flow/power_sources.py $< signoff/vsf_top.toml

signoff-config: $(foreach level,$(LEVELS),signoff-config-$(level))

signoff-config-%:
	signoff validate signoff/$*.toml
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff_cfg/$*

all: synth place route handoff

route: quadrant-final quadrant-views top-final

# HAND-OFF VIEWS
# GDS, abstract, Liberty by corner, netlist, parasitics and constraints of the partition,
# and GDS, netlist, parasitics and constraints of the top
HANDOFF := build/handoff

handoff: route
	mkdir -p $(HANDOFF)/vsf_quadrant $(HANDOFF)/vsf_top
	cp $(QUADRANT_RESULTS)/6_final.gds $(HANDOFF)/vsf_quadrant/vsf_quadrant.gds
	cp $(QUADRANT_RESULTS)/6_final.v $(HANDOFF)/vsf_quadrant/vsf_quadrant.v
	cp $(QUADRANT_RESULTS)/views/vsf_quadrant.lef $(QUADRANT_RESULTS)/views/vsf_quadrant_*.lib $(QUADRANT_RESULTS)/views/*.spef $(HANDOFF)/vsf_quadrant/
	cp constraints/vsf_quadrant_*.sdc $(HANDOFF)/vsf_quadrant/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/vsf_top/vsf_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/vsf_top/vsf_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/vsf_top/vsf_top.spef
	cp constraints/vsf_top_*.sdc $(HANDOFF)/vsf_top/

# LAYOUT PICTURE
# The README's picture of the routed top, drawn from its GDS
picture: doc/vsf_top_routed.png

doc/vsf_top_routed.png: $(TOP_RESULTS)/6_final.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $< $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp $@ 900

.PHONY: all synth floorplan place route handoff picture power-sources bench check signoff-early signoff signoff-release signoff-config FORCE

# CONTINUOUS INTEGRATION
# Function checks at both levels; the layout through detailed routing at both levels;
# the floorplan checks on the placed designs and on damaged copies; router DRC and slack
# against signoff/pending; equivalence of the last netlists; the scan and reset runs; and
# early sign-off on the placed designs.
ci: ci-function ci-layout

ci-function: $(foreach level,$(LEVELS),ci-function-$(level)) formal

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/ci/$*_function

ci-layout: synth place route
	$(MAKE) check
	$(MAKE) check-faults
	python3 flow/route_gate.py
	$(MAKE) equiv
	$(MAKE) own-checks
	$(MAKE) own-checks-faults
	$(MAKE) signoff-early

# Each check must fail on a placed DEF with one planted fault
FAULTS := build/faults

check-faults: quadrant-place top-place
	mkdir -p $(FAULTS)
	python3 tests/faults/def_fault.py $(QUADRANT_RESULTS)/placed.def $(FAULTS)/quadrant_pin.def pin-across hist_valid
	! $(MAKE) quadrant-check QUADRANT_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/quadrant_pin.def > $(FAULTS)/quadrant_pin.log 2>&1
	grep 'FAIL pin_edges' $(FAULTS)/quadrant_pin.log
	python3 tests/faults/def_fault.py $(TOP_PLACED_DEF) $(FAULTS)/top_macro.def turn-macro sky130_sram_2kbyte_1rw1r_32x512_8
	! $(MAKE) top-check TOP_CHECK_LAYOUT=$(CURDIR)/$(FAULTS)/top_macro.def > $(FAULTS)/top_macro.log 2>&1
	grep 'FAIL macro' $(FAULTS)/top_macro.log

.PHONY: ci ci-function ci-layout check-faults
