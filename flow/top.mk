TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/..)

ifndef ORFS_MAKE
include $(TOP_PROJECT_ROOT)/tools/tools.mk
endif

# INPUTS
TOP_CONFIG := $(TOP_FLOW_DIR)/vsf_top/config.mk
TOP_WORK ?= $(TOP_PROJECT_ROOT)/build/flow/vsf_top
TOP_NETLIST ?= $(TOP_PROJECT_ROOT)/build/synth/vsf_top/synth.v
TOP_SDC ?= $(TOP_PROJECT_ROOT)/constraints/vsf_top_func.sdc
PARTITION_VIEWS ?= $(TOP_PROJECT_ROOT)/build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/vsf_quadrant.lef
PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/vsf_quadrant_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/vsf_quadrant_fast.lib

TOP_RESULTS := $(TOP_WORK)/results/sky130hd/vsf_top/base
TOP_PLACED_DEF := $(TOP_WORK)/vsf_top_placed.def
TOP_SCRIPTS := $(TOP_CONFIG) $(addprefix $(TOP_FLOW_DIR)/,top_floorplan.tcl top_pdn.tcl top_channels.tcl top_place.tcl scan_swap.tcl scan_stitch.tcl)

# The netlist and constraints are copied in as the flow's synthesis results,
# and -o keeps the flow from running synthesis again on every call.
TOP_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) TOP_WORK=$(TOP_WORK) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) PARTITION_LEF=$(PARTITION_LEF) \
	PARTITION_SLOW_LIB=$(PARTITION_SLOW_LIB) PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc NUM_CORES=$(TOP_CORES)
TOP_CORES ?= 8

.PHONY: top-floorplan top-place top-cts top-grt top-route top-final top-check

# SRAM VIEWS
# Run-time copies: the Liberty loses the 0.04 ns slew limit on the address and
# mask pins, which no cell meets, and each LEF input pin gets a gate area so
# that the router protects the nets into it against antenna faults.
SRAM_ROOT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
TOP_SRAM_VIEWS = $(foreach name,$(SRAM_NAMES),$(TOP_WORK)/macros/$(name).lef $(TOP_WORK)/macros/$(name)_TT_1p8V_25C.lib)

$(TOP_WORK)/macros/%.lib: $(SRAM_ROOT)/lib/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(TOP_WORK)/macros/%.lef: $(SRAM_ROOT)/lef/%.lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# SYNTHESIS RESULTS
# A new netlist or new constraints start the layout afresh.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	rm -rf $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_NETLIST) $@

# FLOORPLAN
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_SRAM_VIEWS) $(TOP_SCRIPTS) $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)
	$(TOP_FLOW) do-1_synth do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# PLACEMENT
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place

$(TOP_PLACED_DEF): $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) 3_place.odb.def
	cp $(TOP_RESULTS)/3_place.odb.def $@

top-place: $(TOP_PLACED_DEF)

# CHECK
# TOP_CHECK_LAYOUT names another DEF than the placed one.
TOP_CHECK_LAYOUT ?= $(TOP_PLACED_DEF)
top-check: $(TOP_CHECK_LAYOUT)
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/check_top.tcl CHECK_LAYOUT=$<

# STAGE INPUTS
# Each stage after placement waits on a stamp of its scripts and settings,
# which changes only when their content does.
TOP_STAMPS := build/stamps/top
STAMP_FILES_top_cts = $(TOP_CONFIG) $(TOP_SDC) flow/quadrant_padding.tcl flow/top_cts_tap.tcl flow/top_cts.tcl
STAMP_FILES_top_grt = $(TOP_CONFIG) flow/quadrant_padding.tcl flow/top_route.tcl flow/top_antenna.tcl
STAMP_FILES_top_route = $(TOP_CONFIG)
STAMP_FILES_top_final = $(TOP_CONFIG) flow/quadrant_gds_pins.py

# CLOCK TREE
# The tree with the centre tap, the SRAM clock pins on the register tree,
# the constraints read again against it, and setup and hold repair.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)_cts.sum $(PARTITION_FAST_LIB)
	$(TOP_FLOW) do-cts

top-cts: $(TOP_RESULTS)/4_cts.odb
