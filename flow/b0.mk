# REVISION B0
# The same stages and checks as release 1.0, in folders of their own: any
# target T of this make file runs for revision B0 as 'make b0-T'. The names
# below take the place of release 1.0's paths, scripts and stamps on the
# command line of a recursive make; release 1.0's stages never see them.
B0_QUADRANT_WORK := $(CURDIR)/build/flow/vsf_quadrant_b0
B0_QUADRANT_RESULTS := $(B0_QUADRANT_WORK)/results/sky130hd/vsf_quadrant/base
B0_TOP_WORK := $(CURDIR)/build/flow/vsf_top_b0
B0_TOP_RESULTS := $(B0_TOP_WORK)/results/sky130hd/vsf_top/base
# The top as released: the AXI reset ECO on the base layout (flow/b0_eco.mk)
B0_FINAL_RESULTS := $(B0_TOP_WORK)/results/sky130hd/vsf_top/axi_reset
B0_WORK := build/b0

# The base layout is release 1.1's: ECO 1's netlist, and the func mode's
# constraints with the AXI master's window of ECO 2. The AXI reset ECO on its
# routed database (flow/b0_eco.mk) and every check and sign-off after it read
# B0's own window, which ends at the cap + 0.32 ns.
B0_WINDOW_SDC := constraints/vsf_top_b0_axi_window.sdc
B0_BASE_WINDOW_SDC := constraints/vsf_top_axi_window.sdc
B0_TOP_SDC := $(CURDIR)/$(B0_WORK)/vsf_top_func.sdc
B0_TOP_NETLIST := $(CURDIR)/build/eco/synth/vsf_top/synth.v

# B0's RTL and bench: ECO 1's patches, then B0's own, on a copy in build/b0.
# Fuzz is zero because a patch that does not apply exactly must stop the build.
B0_PATCHES := eco/5_axi_ready_in_reset.patch eco/6_axi_ready_in_reset_bench.patch
STAMP_FILES_b0_sources = $(ECO_SOURCES) $(ECO_PATCHES) $(B0_PATCHES)

$(B0_WORK)/sources.done: build/stamps/b0_sources.sum
	rm -rf $(B0_WORK)/rtl $(B0_WORK)/tb
	mkdir -p $(B0_WORK)
	cp -r --parents $(ECO_SOURCES) $(B0_WORK)/
	for patch in $(ECO_PATCHES) $(B0_PATCHES); do patch -d $(B0_WORK) -p1 -F0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: b0-sources b0-synth
b0-sources: $(B0_WORK)/sources.done

b0-synth: $(B0_WORK)/synth/vsf_top/synth.v

B0_VARS = QUADRANT_CONFIG=$(CURDIR)/flow/vsf_quadrant_b0/config.mk QUADRANT_WORK=$(B0_QUADRANT_WORK) \
	QUADRANT_STAMP_NAME=quadrant_b0 QUADRANT_PLACE_SCRIPTS="flow/b0_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl" \
	QUADRANT_CTS_SCRIPTS=flow/b0_quadrant_cts.tcl \
	TOP_CONFIG=$(CURDIR)/flow/vsf_top_b0/config.mk TOP_WORK=$(B0_TOP_WORK) TOP_STAMP_NAME=top_b0 \
	TOP_CTS_SCRIPTS="flow/top_cts_tap.tcl flow/b0_top_cts.tcl" TOP_GRT_SCRIPTS="flow/top_route.tcl flow/b0_top_antenna.tcl" \
	TOP_ROUTE_SCRIPTS="flow/b0_top_route.tcl flow/top_route_antenna.tcl flow/top_antenna_check.tcl" \
	TOP_NETLIST=$(B0_TOP_NETLIST) TOP_SDC=$(B0_TOP_SDC) \
	TOP_EXTRA_SCRIPTS="$(CURDIR)/flow/b0_top_detail_place.tcl $(CURDIR)/flow/spares.tcl" \
	PARTITION_VIEWS=$(B0_QUADRANT_RESULTS)/views PARTITION_RESULTS=$(B0_QUADRANT_RESULTS) \
	PARTITION_GDS=$(B0_QUADRANT_RESULTS)/6_final.gds \
	CHECKS_DIR=$(B0_WORK)/checks CHECKS_OUT=$(B0_WORK)/checks \
	CHECKS_QUADRANT_RESULTS=$(B0_QUADRANT_RESULTS) CHECKS_TOP_RESULTS=$(B0_FINAL_RESULTS) \
	EQUIV_DIR=$(B0_WORK)/equiv EQUIV_QUADRANT_RESULTS=$(B0_QUADRANT_RESULTS) EQUIV_TOP_RESULTS=$(B0_FINAL_RESULTS) \
	FLAT_WORK=$(CURDIR)/$(B0_WORK)/flat FLAT_TOP_RESULTS=$(B0_FINAL_RESULTS) FLAT_PARTITION_RESULTS=$(B0_QUADRANT_RESULTS) \
	FLAT_SRAM_LIBS="$(foreach name,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(B0_TOP_WORK)/macros/$(name)_TT_1p8V_25C.lib)" \
	FLAT_WINDOW_SDC=$(B0_WINDOW_SDC) ECO2_WINDOW_SDC=$(B0_WINDOW_SDC) B0_ECO_WINDOW_SDC=$(B0_WINDOW_SDC) TOP_INSERTION_LOG=$(B0_WORK)/clock_insertion.log \
	HANDOFF=$(B0_WORK)/handoff HANDOFF_CHECK=$(B0_WORK)/handoff_check HANDOFF_TOP_RESULTS=$(B0_FINAL_RESULTS) \
	METAL_DENSITY_GDS=$(B0_FINAL_RESULTS)/6_final.gds METAL_DENSITY_OUT=$(B0_WORK)/density/vsf_top \
	FAULTS=$(B0_WORK)/faults TOP_CHECK_ROUTED=$(B0_FINAL_RESULTS)/6_final.odb TOP_INSERTION_RESULTS=$(B0_FINAL_RESULTS) \
	SPARE_TOP_RESULTS=$(B0_FINAL_RESULTS) TRIAL_BASE_vsf_top=$(B0_FINAL_RESULTS)

# Made again whenever the content or the names of its inputs change
STAMP_FILES_b0_sdc = constraints/vsf_top_func.sdc $(B0_BASE_WINDOW_SDC)

$(B0_WORK)/vsf_top_func.sdc: build/stamps/b0_sdc.sum
	mkdir -p $(@D)
	cat $(STAMP_FILES_b0_sdc) > $@

build/stamps/top_b0_netlist.sum: $(B0_WORK)/vsf_top_func.sdc

.PHONY: b0 b0-quadrant b0-top b0-all

# The netlists are release 1.0's partition and ECO 1's top, made by this make
# alone, so that no recursive make builds them beside it
b0-quadrant: build/synth/vsf_quadrant/synth.v
	$(MAKE) $(B0_VARS) quadrant-final quadrant-views

b0-top: b0-quadrant $(B0_WORK)/vsf_top_func.sdc build/eco/synth/vsf_top/synth.v
	$(MAKE) $(B0_VARS) top-final
	$(MAKE) $(B0_VARS) top-axi-reset

b0: b0-top

# B0's results: layouts, hand-off views, spare lists, picture and trial, and
# the RTL copy, bench and synthesis that B0's top sign-off reads as its files
b0-all: b0 b0-handoff b0-spare-list b0-trial doc/vsf_top_b0_routed.png b0-sources b0-synth

# The top's GDS is known here only by name, so the picture follows its checksum
STAMP_FILES_b0_picture = $(B0_FINAL_RESULTS)/6_final.gds flow/layout_picture.py
build/stamps/b0_picture.sum: b0

doc/vsf_top_b0_routed.png: build/stamps/b0_picture.sum
	$(PYTHON_EXE) flow/layout_picture.py $(B0_FINAL_RESULTS)/6_final.gds $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp $@ 900

# CHECKS
# Release 1.0's project checks on both B0 levels. The top's equivalence reads
# B0's copy of the RTL, and its flat timing the AXI master's window.
B0_ROUTE_LOGS_QUADRANT := $(B0_QUADRANT_WORK)/logs/sky130hd/vsf_quadrant/base
B0_ROUTE_LOGS_TOP := $(B0_TOP_WORK)/logs/sky130hd/vsf_top/base
B0_ROUTE_LOGS_ECO := $(B0_TOP_WORK)/logs/sky130hd/vsf_top/axi_reset

# Every step runs, and the target fails at the end if one failed. Each step
# is a b0- target, because B0's names hold quotes that a quoted list would split.
B0_CHECK_STEPS = check quadrant-check-routed top-check-routed own-checks equiv-vsf_quadrant equiv-b0-top \
	top-clock-insertion flat-timing-ss flat-timing-ff route-drc route-gates handoff-timing metal-density

.PHONY: b0-equiv-b0-top b0-route-gates
b0-equiv-b0-top: $(B0_WORK)/vsf_top_func.sdc b0-sources b0-synth
	$(MAKE) $(B0_VARS) equiv-vsf_top EQUIV_SYNTH_DIR=$(B0_WORK)/synth EQUIV_RTL_ROOT=$(B0_WORK)/

b0-route-gates:
	python3 flow/route_gate.py vsf_quadrant $(B0_ROUTE_LOGS_QUADRANT)
	python3 flow/route_gate.py vsf_top $(B0_ROUTE_LOGS_TOP)
	$(MAKE) $(B0_VARS) $(B0_ROUTE_LOGS_ECO)/5_2_route_drc.rpt
	python3 flow/route_gate.py vsf_top $(B0_ROUTE_LOGS_ECO) --listing

.PHONY: b0-checks
b0-checks: b0 b0-synth
	@failed=; for step in $(B0_CHECK_STEPS); do echo "== b0-$$step"; $(MAKE) b0-$$step || failed="$$failed b0-$$step"; done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi

# B0's other results wait for its layouts, so that under make -j no two
# recursive makes build them side by side in the same folders
b0-spare-list b0-trial b0-trial-fault b0-spare-check b0-spare-check-fault: b0

# Both hand-offs write doc/pin_order.rst
b0-handoff: b0 handoff

# Any other target for B0
b0-%: $(B0_WORK)/vsf_top_func.sdc
	$(MAKE) $(B0_VARS) $*
