ifndef ORFS_MAKE
include tools/tools.mk
endif

QUADRANT_CONFIG := $(CURDIR)/flow/vsf_quadrant/config.mk
QUADRANT_WORK ?= $(CURDIR)/build/flow/vsf_quadrant
QUADRANT_RESULTS := $(QUADRANT_WORK)/results/sky130hd/vsf_quadrant/base
QUADRANT_NETLIST ?= build/synth/vsf_quadrant/synth.v
QUADRANT_SDC ?= constraints/vsf_quadrant_func.sdc

# The netlist and constraints are copied in as the flow's synthesis results,
# and -o keeps the flow from running synthesis again on every call.
QUADRANT_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=$(QUADRANT_CONFIG) WORK_HOME=$(QUADRANT_WORK) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(QUADRANT_NETLIST) SDC_FILE=$(CURDIR)/$(QUADRANT_SDC) \
	-o $(QUADRANT_RESULTS)/1_2_yosys.v -o $(QUADRANT_RESULTS)/1_2_yosys.sdc

.PHONY: quadrant-floorplan quadrant-place quadrant-abstract quadrant-check quadrant-clean

# SYNTHESIS RESULTS
# A new netlist or new constraints start the layout afresh.
$(QUADRANT_RESULTS)/1_2_yosys.v: $(QUADRANT_NETLIST) $(QUADRANT_SDC)
	rm -rf $(QUADRANT_RESULTS) $(QUADRANT_WORK)/logs $(QUADRANT_WORK)/reports $(QUADRANT_WORK)/objects
	mkdir -p $(QUADRANT_RESULTS)
	cp $(QUADRANT_SDC) $(QUADRANT_RESULTS)/1_2_yosys.sdc
	cp $(QUADRANT_NETLIST) $@

# FLOORPLAN
$(QUADRANT_RESULTS)/2_floorplan.odb: $(QUADRANT_RESULTS)/1_2_yosys.v $(QUADRANT_CONFIG) \
		flow/quadrant_floorplan.tcl flow/quadrant_pdn.tcl flow/scan_swap.tcl
	$(QUADRANT_FLOW) do-1_synth do-floorplan

quadrant-floorplan: $(QUADRANT_RESULTS)/2_floorplan.odb

# PLACEMENT
$(QUADRANT_RESULTS)/3_place.odb: $(QUADRANT_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(QUADRANT_FLOW) do-place

$(QUADRANT_RESULTS)/placed.def: $(QUADRANT_RESULTS)/3_place.odb
	$(QUADRANT_FLOW) 3_place.odb.def
	cp $(QUADRANT_RESULTS)/3_place.odb.def $@

quadrant-place: $(QUADRANT_RESULTS)/placed.def

# VIEWS FOR THE TOP
# One corner a session, because with several loaded every view gets the slow
# corner's clock-to-output. The slow session also writes the abstract.
QUADRANT_VIEWS := $(QUADRANT_RESULTS)/views
QUADRANT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
QUADRANT_VIEW_INPUTS := $(QUADRANT_RESULTS)/3_place.odb $(QUADRANT_SDC) flow/quadrant_views.tcl
QUADRANT_VIEW = VIEW_DATABASE=$(QUADRANT_RESULTS)/3_place.odb VIEW_SDC=$(QUADRANT_SDC) VIEW_DIR=$(QUADRANT_VIEWS) \
	$(PNR_EXE) -exit -no_splash flow/quadrant_views.tcl

$(QUADRANT_VIEWS)/vsf_quadrant.lef $(QUADRANT_VIEWS)/vsf_quadrant_slow.lib &: $(QUADRANT_VIEW_INPUTS)
	mkdir -p $(QUADRANT_VIEWS)
	VIEW_CORNER=slow VIEW_LIBERTY=$(QUADRANT_CELLS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
		VIEW_LEF=$(QUADRANT_VIEWS)/vsf_quadrant.lef $(QUADRANT_VIEW)

$(QUADRANT_VIEWS)/vsf_quadrant_typical.lib: $(QUADRANT_VIEW_INPUTS)
	mkdir -p $(QUADRANT_VIEWS)
	VIEW_CORNER=typical VIEW_LIBERTY=$(QUADRANT_CELLS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(QUADRANT_VIEW)

$(QUADRANT_VIEWS)/vsf_quadrant_fast.lib: $(QUADRANT_VIEW_INPUTS)
	mkdir -p $(QUADRANT_VIEWS)
	VIEW_CORNER=fast VIEW_LIBERTY=$(QUADRANT_CELLS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(QUADRANT_VIEW)

quadrant-abstract: $(QUADRANT_VIEWS)/vsf_quadrant.lef $(foreach corner,slow typical fast,$(QUADRANT_VIEWS)/vsf_quadrant_$(corner).lib)

# CHECK
# QUADRANT_CHECK_LAYOUT names another DEF or database than the placed one.
QUADRANT_CHECK_LAYOUT ?= $(QUADRANT_RESULTS)/placed.def
quadrant-check: $(QUADRANT_CHECK_LAYOUT)
	CHECK_LAYOUT=$< CHECK_CONFIG=$(QUADRANT_CONFIG) CHECK_CHAINS=$(QUADRANT_RESULTS)/scan_chains.tsv \
		$(PNR_EXE) -exit -no_splash flow/check_quadrant.tcl

quadrant-clean:
	rm -rf $(QUADRANT_WORK)
