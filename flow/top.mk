TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/..)

ifndef ORFS_MAKE
include $(TOP_PROJECT_ROOT)/tools/tools.mk
endif

# INPUTS
TOP_CONFIG ?= $(TOP_FLOW_DIR)/vsf_top/config.mk
TOP_WORK ?= $(TOP_PROJECT_ROOT)/build/flow/vsf_top
TOP_NETLIST ?= $(TOP_PROJECT_ROOT)/build/synth/vsf_top/synth.v
TOP_SDC ?= $(TOP_PROJECT_ROOT)/constraints/vsf_top_func.sdc
PARTITION_VIEWS ?= $(TOP_PROJECT_ROOT)/build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/vsf_quadrant.lef
PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/vsf_quadrant_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/vsf_quadrant_fast.lib
PARTITION_GDS ?= $(TOP_PROJECT_ROOT)/build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base/6_final.gds

TOP_RESULTS := $(TOP_WORK)/results/sky130hd/vsf_top/base
TOP_PLACED_DEF := $(TOP_WORK)/vsf_top_placed.def
TOP_SCRIPTS := $(TOP_CONFIG) $(addprefix $(TOP_FLOW_DIR)/,top_floorplan.tcl top_pdn.tcl top_channels.tcl top_place.tcl scan_swap.tcl scan_stitch.tcl) $(TOP_EXTRA_SCRIPTS)

# The -o options stop the flow from running synthesis again, because the netlist is copied in as its synthesis result.
TOP_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) TOP_WORK=$(TOP_WORK) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) PARTITION_LEF=$(PARTITION_LEF) \
	PARTITION_SLOW_LIB=$(PARTITION_SLOW_LIB) PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) PARTITION_GDS=$(PARTITION_GDS) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc NUM_CORES=$(TOP_CORES)
TOP_CORES ?= 8

.PHONY: top-floorplan top-place top-cts top-grt top-route top-final top-check top-check-routed top-clock-insertion

# SRAM VIEWS
# The Liberty copy drops the 0.04 ns slew limit on the address and mask pins, which no cell meets.
# Each LEF input pin gets a gate area so that the router guards its nets against antenna faults.
SRAM_ROOT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
TOP_SRAM_VIEWS = $(foreach name,$(SRAM_NAMES),$(TOP_WORK)/macros/$(name).lef $(TOP_WORK)/macros/$(name)_TT_1p8V_25C.lib)

$(TOP_WORK)/macros/%.lib: $(SRAM_ROOT)/lib/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(TOP_WORK)/macros/%.lef: $(SRAM_ROOT)/lef/%.lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# STAGE INPUTS
# Stamp inputs by stage
# Revision B0 sets its own stamp name and scripts (flow/b0.mk).
TOP_STAMP_NAME ?= top
TOP_CTS_SCRIPTS ?= flow/top_cts_tap.tcl flow/top_cts.tcl
TOP_GRT_SCRIPTS ?= flow/top_route.tcl flow/top_antenna.tcl
TOP_ROUTE_SCRIPTS ?= flow/top_route_antenna.tcl flow/top_antenna_check.tcl
TOP_STAMPS := build/stamps/$(TOP_STAMP_NAME)
STAMP_FILES_$(TOP_STAMP_NAME)_netlist = $(TOP_NETLIST) $(TOP_SDC)
STAMP_FILES_$(TOP_STAMP_NAME)_floorplan = $(TOP_SCRIPTS) $(TOP_SRAM_VIEWS) $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)
STAMP_FILES_$(TOP_STAMP_NAME)_cts = $(TOP_CONFIG) $(TOP_SDC) $(PARTITION_FAST_LIB) flow/quadrant_padding.tcl $(TOP_CTS_SCRIPTS)
STAMP_FILES_$(TOP_STAMP_NAME)_grt = $(TOP_CONFIG) flow/quadrant_padding.tcl $(TOP_GRT_SCRIPTS)
STAMP_FILES_$(TOP_STAMP_NAME)_route = $(TOP_CONFIG) $(TOP_ROUTE_SCRIPTS)
STAMP_FILES_$(TOP_STAMP_NAME)_final = $(TOP_CONFIG) flow/quadrant_gds_pins.py
STAMP_FILES_$(TOP_STAMP_NAME)_gds = $(PARTITION_GDS) flow/quadrant_gds_pins.py

$(TOP_STAMPS)_netlist.sum: $(patsubst $(TOP_PROJECT_ROOT)/%,%,$(TOP_NETLIST))
$(TOP_STAMPS)_floorplan.sum: $(TOP_SRAM_VIEWS) $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)
$(TOP_STAMPS)_cts.sum: $(PARTITION_FAST_LIB)
$(TOP_STAMPS)_gds.sum: $(PARTITION_GDS)

# SYNTHESIS RESULTS
# Fresh layout on new netlist
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)_netlist.sum
	rm -rf $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_NETLIST) $@

# FLOORPLAN
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAMPS)_floorplan.sum
	$(TOP_FLOW) do-1_synth do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# PLACEMENT
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place

# Global placement writes the scan chain order (flow/scan_stitch.tcl)
$(TOP_RESULTS)/scan_chains.tsv: $(TOP_RESULTS)/3_place.odb
	test -s $@

$(TOP_PLACED_DEF): $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) 3_place.odb.def
	cp $(TOP_RESULTS)/3_place.odb.def $@

top-place: $(TOP_PLACED_DEF)

# CHECK
# Layout to check
TOP_CHECK_LAYOUT ?= $(TOP_PLACED_DEF)
top-check: $(TOP_CHECK_LAYOUT)
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/check_top.tcl CHECK_LAYOUT=$<

# ROUTED CHECK
# Utilization is reported without a bound. The router's DRC count judges routability.
TOP_CHECK_ROUTED ?= $(TOP_RESULTS)/6_final.odb
TOP_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(filter %.lef,$(TOP_SRAM_VIEWS)) $(PARTITION_LEF)

top-check-routed: $(TOP_CHECK_ROUTED)
	CHECK_LAYOUT=$< CHECK_LEFS="$(TOP_LEFS)" $(PNR_BATCH) $(TOP_FLOW_DIR)/check_routed.tcl

# CLOCK TREE
# Tree with centre tap
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)_cts.sum
	$(TOP_FLOW) do-cts

top-cts: $(TOP_RESULTS)/4_cts.odb

# ROUTING
# Global routing and repair
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)_grt.sum
	$(TOP_FLOW) do-5_1_grt

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Detailed routing and fill
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)_route.sum
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-route: $(TOP_RESULTS)/5_route.odb

# FINAL
# The top's own pins are copied to the drawing datatype, as for the partition.
$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)_final.sum
	$(TOP_FLOW) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(TOP_STAMPS)_gds.sum
	$(TOP_FLOW) do-gds
	$(PYTHON_EXE) $(TOP_FLOW_DIR)/quadrant_gds_pins.py $(TOP_RESULTS)/6_1_merged.gds $@

top-final: $(TOP_RESULTS)/6_final.gds

# CLOCK INSERTION
# Insertion delay at ss
TOP_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
PARTITION_RESULTS ?= $(TOP_PROJECT_ROOT)/build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base

# Routed top to measure
TOP_INSERTION_RESULTS ?= $(TOP_RESULTS)
TOP_INSERTION_LOG ?= $(TOP_WORK)/clock_insertion.log
TOP_INSERTION_FAULT_WORK = $(dir $(TOP_INSERTION_LOG))clock_insertion_fault

# Parasitics of flat timing at ss, with the PDK's via resistances
TOP_INSERTION_SPEF = $(FLAT_WORK)/top/vsf_top_ss.spef
PARTITION_INSERTION_SPEF = $(FLAT_WORK)/partition/vsf_quadrant_ss.spef
TOP_INSERTION_EXTRACT = $(MAKE) $(TOP_INSERTION_SPEF) $(PARTITION_INSERTION_SPEF) \
	FLAT_TOP_RESULTS=$(TOP_INSERTION_RESULTS) FLAT_PARTITION_RESULTS=$(PARTITION_RESULTS)

TOP_INSERTION_INPUTS = SLOW_LIBERTY=$(TOP_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SRAM_LIBS="$(filter %.lib,$(TOP_SRAM_VIEWS))" TOP_SPEF=$(TOP_INSERTION_SPEF) \
	PARTITION_NETLIST=$(PARTITION_RESULTS)/6_final_timing.v PARTITION_SPEF=$(PARTITION_INSERTION_SPEF) \
	PARTITION_PIN_ESTIMATE=2.5
TOP_INSERTION_RUN = $(PNR_BATCH) -threads $(TOP_CORES) $(TOP_FLOW_DIR)/clock_insertion.tcl

top-clock-insertion: $(TOP_INSERTION_RESULTS)/6_final_timing.v $(PARTITION_RESULTS)/6_final_timing.v
	$(TOP_INSERTION_EXTRACT)
	$(PYTHON_EXE) $(TOP_FLOW_DIR)/parasitics_match.py $(TOP_INSERTION_RESULTS)/6_final_timing.v $(TOP_INSERTION_SPEF)
	$(PYTHON_EXE) $(TOP_FLOW_DIR)/parasitics_match.py $(PARTITION_RESULTS)/6_final_timing.v $(PARTITION_INSERTION_SPEF)
	set -o pipefail; $(TOP_INSERTION_INPUTS) TOP_NETLIST=$(TOP_INSERTION_RESULTS)/6_final_timing.v INSERTION_LIMIT=6.8 \
	$(TOP_INSERTION_RUN) | tee $(TOP_INSERTION_LOG)
	grep -q '^PASS' $(TOP_INSERTION_LOG)

# FAULT
# Low limit, tied clock pin
.PHONY: top-clock-insertion-fault
top-clock-insertion-fault: $(TOP_INSERTION_RESULTS)/6_final_timing.v $(PARTITION_RESULTS)/6_final_timing.v
	$(TOP_INSERTION_EXTRACT)
	mkdir -p $(TOP_INSERTION_FAULT_WORK)
	-$(TOP_INSERTION_INPUTS) TOP_NETLIST=$(TOP_INSERTION_RESULTS)/6_final_timing.v INSERTION_LIMIT=5.0 \
	$(TOP_INSERTION_RUN) > $(TOP_INSERTION_FAULT_WORK)/limit.log 2>&1
	! grep -q '^PASS' $(TOP_INSERTION_FAULT_WORK)/limit.log
	grep 'FAIL: insertion delay .* over the limit of 5.0 ns' $(TOP_INSERTION_FAULT_WORK)/limit.log
	test "$$(grep -c '^FAIL' $(TOP_INSERTION_FAULT_WORK)/limit.log)" = 1
	python3 $(TOP_PROJECT_ROOT)/tests/faults/clock_pin_fault.py $(TOP_INSERTION_RESULTS)/6_final_timing.v \
		$(TOP_INSERTION_FAULT_WORK)/6_final_timing.v
	! cmp -s $(TOP_INSERTION_RESULTS)/6_final_timing.v $(TOP_INSERTION_FAULT_WORK)/6_final_timing.v
	-$(TOP_INSERTION_INPUTS) TOP_NETLIST=$(TOP_INSERTION_FAULT_WORK)/6_final_timing.v INSERTION_LIMIT=6.8 \
	$(TOP_INSERTION_RUN) > $(TOP_INSERTION_FAULT_WORK)/sinks.log 2>&1
	! grep -q '^PASS' $(TOP_INSERTION_FAULT_WORK)/sinks.log
	grep 'FAIL: top has [0-9]* clock sinks in its netlist' $(TOP_INSERTION_FAULT_WORK)/sinks.log
	test "$$(( $$(sed -n 's/^FAIL: top has \([0-9]*\) clock sinks in its netlist and \([0-9]*\) measured$$/\1 - \2/p' \
		$(TOP_INSERTION_FAULT_WORK)/sinks.log) ))" = 1
	test "$$(grep -c '^FAIL' $(TOP_INSERTION_FAULT_WORK)/sinks.log)" = 1
