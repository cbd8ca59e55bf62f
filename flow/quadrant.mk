ifndef ORFS_MAKE
include tools/tools.mk
endif

QUADRANT_CONFIG ?= $(CURDIR)/flow/vsf_quadrant/config.mk
QUADRANT_WORK ?= $(CURDIR)/build/flow/vsf_quadrant
QUADRANT_RESULTS := $(QUADRANT_WORK)/results/sky130hd/vsf_quadrant/base
QUADRANT_NETLIST ?= build/synth/vsf_quadrant/synth.v
QUADRANT_SDC ?= constraints/vsf_quadrant_func.sdc
PYTHON_EXE ?= python3

# The -o options stop the flow from running synthesis again, because the netlist is copied in as its synthesis result.
QUADRANT_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=$(QUADRANT_CONFIG) WORK_HOME=$(QUADRANT_WORK) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(QUADRANT_NETLIST) SDC_FILE=$(CURDIR)/$(QUADRANT_SDC) \
	-o $(QUADRANT_RESULTS)/1_2_yosys.v -o $(QUADRANT_RESULTS)/1_2_yosys.sdc

.PHONY: quadrant-floorplan quadrant-place quadrant-cts quadrant-grt quadrant-route quadrant-final \
	quadrant-views quadrant-abstract quadrant-check quadrant-check-routed quadrant-clean

# STAGE INPUTS
# Stamp inputs by stage
STAMP_FILES_quadrant_netlist = $(QUADRANT_NETLIST) $(QUADRANT_SDC)
# Revision B0 sets its own stamp name and adds its placement scripts (flow/b0.mk).
QUADRANT_STAMP_NAME ?= quadrant
QUADRANT_PLACE_SCRIPTS ?= flow/scan_stitch.tcl
QUADRANT_CTS_SCRIPTS ?= flow/quadrant_cts.tcl
STAMP_FILES_$(QUADRANT_STAMP_NAME)_netlist = $(QUADRANT_NETLIST) $(QUADRANT_SDC)
STAMP_FILES_$(QUADRANT_STAMP_NAME)_floorplan = $(QUADRANT_CONFIG) flow/quadrant_floorplan.tcl flow/quadrant_pdn.tcl flow/scan_swap.tcl
STAMP_FILES_$(QUADRANT_STAMP_NAME)_place = $(QUADRANT_CONFIG) $(QUADRANT_PLACE_SCRIPTS)
STAMP_FILES_$(QUADRANT_STAMP_NAME)_cts = $(QUADRANT_CONFIG) $(QUADRANT_SDC) flow/quadrant_padding.tcl $(QUADRANT_CTS_SCRIPTS)
STAMP_FILES_$(QUADRANT_STAMP_NAME)_grt = $(QUADRANT_CONFIG) flow/quadrant_padding.tcl flow/quadrant_route.tcl flow/quadrant_antenna.tcl flow/quadrant_diodes.tcl
STAMP_FILES_$(QUADRANT_STAMP_NAME)_route = $(QUADRANT_CONFIG)
STAMP_FILES_$(QUADRANT_STAMP_NAME)_final = $(QUADRANT_CONFIG) flow/quadrant_gds_pins.py
STAMP_FILES_$(QUADRANT_STAMP_NAME)_views = $(QUADRANT_SDC) flow/views.tcl
QUADRANT_STAMPS := build/stamps/$(QUADRANT_STAMP_NAME)

# Netlist before its checksum
$(QUADRANT_STAMPS)_netlist.sum: $(QUADRANT_NETLIST)

# SYNTHESIS RESULTS
# Fresh layout on new netlist
$(QUADRANT_RESULTS)/1_2_yosys.v: $(QUADRANT_STAMPS)_netlist.sum
	rm -rf $(QUADRANT_RESULTS) $(QUADRANT_WORK)/logs $(QUADRANT_WORK)/reports $(QUADRANT_WORK)/objects
	mkdir -p $(QUADRANT_RESULTS)
	cp $(QUADRANT_SDC) $(QUADRANT_RESULTS)/1_2_yosys.sdc
	cp $(QUADRANT_NETLIST) $@

# FLOORPLAN
$(QUADRANT_RESULTS)/2_floorplan.odb: $(QUADRANT_RESULTS)/1_2_yosys.v $(QUADRANT_STAMPS)_floorplan.sum
	$(QUADRANT_FLOW) do-1_synth do-floorplan

quadrant-floorplan: $(QUADRANT_RESULTS)/2_floorplan.odb

# PLACEMENT
$(QUADRANT_RESULTS)/3_place.odb: $(QUADRANT_RESULTS)/2_floorplan.odb $(QUADRANT_STAMPS)_place.sum
	$(QUADRANT_FLOW) do-place

$(QUADRANT_RESULTS)/placed.def: $(QUADRANT_RESULTS)/3_place.odb
	$(QUADRANT_FLOW) 3_place.odb.def
	cp $(QUADRANT_RESULTS)/3_place.odb.def $@

quadrant-place: $(QUADRANT_RESULTS)/placed.def

# CLOCK TREE
# Tree and timing repair
$(QUADRANT_RESULTS)/4_cts.odb: $(QUADRANT_RESULTS)/3_place.odb $(QUADRANT_STAMPS)_cts.sum
	$(QUADRANT_FLOW) do-cts

quadrant-cts: $(QUADRANT_RESULTS)/4_cts.odb

# ROUTING
# Global routing and repair
$(QUADRANT_RESULTS)/5_1_grt.odb: $(QUADRANT_RESULTS)/4_cts.odb $(QUADRANT_STAMPS)_grt.sum
	$(QUADRANT_FLOW) do-5_1_grt

quadrant-grt: $(QUADRANT_RESULTS)/5_1_grt.odb

# Detailed routing and fill
$(QUADRANT_RESULTS)/5_route.odb: $(QUADRANT_RESULTS)/5_1_grt.odb $(QUADRANT_STAMPS)_route.sum
	$(QUADRANT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

quadrant-route: $(QUADRANT_RESULTS)/5_route.odb

# FINAL
# The streamed GDS has its pins on the pin datatype only.
# They are copied to the drawing datatype for the top's wires and the rule deck.
$(QUADRANT_RESULTS)/6_final.def: $(QUADRANT_RESULTS)/5_route.odb $(QUADRANT_STAMPS)_final.sum
	$(QUADRANT_FLOW) do-finish

$(QUADRANT_RESULTS)/6_final.gds: $(QUADRANT_RESULTS)/6_final.def
	$(QUADRANT_FLOW) do-gds
	$(PYTHON_EXE) flow/quadrant_gds_pins.py $(QUADRANT_RESULTS)/6_1_merged.gds $@

quadrant-final: $(QUADRANT_RESULTS)/6_final.gds

# VIEWS FOR THE TOP
# Each corner runs in a session of its own, because with several corners loaded every view gets the slow clock-to-output.
QUADRANT_VIEWS := $(QUADRANT_RESULTS)/views
QUADRANT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
QUADRANT_RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
QUADRANT_VIEW_INPUTS := $(QUADRANT_RESULTS)/6_final.def $(QUADRANT_STAMPS)_views.sum
QUADRANT_VIEW = VIEW_DATABASE=$(QUADRANT_RESULTS)/6_final.odb VIEW_SDC=$(QUADRANT_SDC) VIEW_DIR=$(QUADRANT_VIEWS) \
	$(PNR_BATCH) flow/views.tcl

$(QUADRANT_VIEWS)/vsf_quadrant.lef $(QUADRANT_VIEWS)/vsf_quadrant_slow.lib &: $(QUADRANT_VIEW_INPUTS)
	mkdir -p $(QUADRANT_VIEWS)
	VIEW_CORNER=slow VIEW_LIBERTY=$(QUADRANT_CELLS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
		VIEW_RC_RULES=$(QUADRANT_RC_RULES).max.calibre VIEW_LEF=$(QUADRANT_VIEWS)/vsf_quadrant.lef $(QUADRANT_VIEW)

$(QUADRANT_VIEWS)/vsf_quadrant_typical.lib: $(QUADRANT_VIEW_INPUTS)
	mkdir -p $(QUADRANT_VIEWS)
	VIEW_CORNER=typical VIEW_LIBERTY=$(QUADRANT_CELLS)/sky130_fd_sc_hd__tt_025C_1v80.lib \
		VIEW_RC_RULES=$(QUADRANT_RC_RULES).nom.calibre $(QUADRANT_VIEW)

$(QUADRANT_VIEWS)/vsf_quadrant_fast.lib: $(QUADRANT_VIEW_INPUTS)
	mkdir -p $(QUADRANT_VIEWS)
	VIEW_CORNER=fast VIEW_LIBERTY=$(QUADRANT_CELLS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
		VIEW_RC_RULES=$(QUADRANT_RC_RULES).min.calibre $(QUADRANT_VIEW)

quadrant-views: $(QUADRANT_VIEWS)/vsf_quadrant.lef $(foreach corner,slow typical fast,$(QUADRANT_VIEWS)/vsf_quadrant_$(corner).lib)

# Alias read by the top
quadrant-abstract: quadrant-views

# CHECK
# Layout to check
QUADRANT_CHECK_LAYOUT ?= $(QUADRANT_RESULTS)/placed.def
quadrant-check: $(QUADRANT_CHECK_LAYOUT)
	CHECK_LAYOUT=$< CHECK_CONFIG=$(QUADRANT_CONFIG) CHECK_CHAINS=$(QUADRANT_RESULTS)/scan_chains.tsv \
		$(PNR_BATCH) flow/check_quadrant.tcl

# ROUTED CHECK
# Utilization is reported without a bound. The floorplan check holds the 60% start and the router's DRC count judges routability.
QUADRANT_CHECK_ROUTED ?= $(QUADRANT_RESULTS)/6_final.odb
QUADRANT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

quadrant-check-routed: $(QUADRANT_CHECK_ROUTED)
	CHECK_LAYOUT=$< CHECK_LEFS="$(QUADRANT_LEFS)" \
		$(PNR_BATCH) flow/check_routed.tcl

quadrant-clean:
	rm -rf $(QUADRANT_WORK)
