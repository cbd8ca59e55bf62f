export DESIGN_NAME = vsf_top
export DESIGN_NICKNAME = vsf_top
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_ROOT ?= $(PROJECT_ROOT)/build
TOP_WORK ?= $(BUILD_ROOT)/flow/vsf_top

# INPUTS
TOP_NETLIST ?= $(BUILD_ROOT)/synth/vsf_top/synth.v
TOP_SDC ?= $(PROJECT_ROOT)/constraints/vsf_top_func.sdc
PARTITION_VIEWS ?= $(BUILD_ROOT)/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/vsf_quadrant.lef
PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/vsf_quadrant_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/vsf_quadrant_fast.lib
PARTITION_GDS ?= $(PARTITION_VIEWS)/../6_final.gds

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)

# MACROS
# The macro views are run-time copies from flow/top.mk, with Liberty that
# drops the 0.04 ns pin slew limit and LEF that adds antenna gate areas.
MACRO_VIEWS = $(TOP_WORK)/macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(MACRO_VIEWS)/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(MACRO_VIEWS)/$(name)_TT_1p8V_25C.lib)

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PARTITION_SLOW_LIB)
# The partition's GDS repeats its pin shapes on the drawing
# datatype, so that the top's wires touch drawn metal.
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds) $(PARTITION_GDS)

# CORNERS
# The SRAMs have a typical view only, used at both corners with
# the SDC's derate.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS) $(PARTITION_FAST_LIB)

export NUM_CORES = 8

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/top_pdn.tcl
export MACRO_HALO = 4
export PARTITION_HALO = 4
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# SCAN
# Top chains 24 to 31
export SCAN_CHAIN_COUNT = 8
export SCAN_CHAIN_FIRST = 24
export SCAN_CHAIN_LIMIT = 1000
export SCAN_OUTPUT_BUFFER = sky130_fd_sc_hd__buf_4

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/top_channels.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/top_place.tcl
# The density is 0.70, because the top's cells fill a sixth of the
# free core and at 0.55 the row controllers spilled along the ring
# channels and met their own halves across the corners.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/top_cts_tap.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/top_cts.tcl
# The post-tree hook reads the constraints again and repairs. The flow
# unsets SDC_FILE before that step, so its path goes as FLOW_SDC_FILE.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export PROJECT_ROOT

# The tree uses inverters, which reach the registers at 3.4 to 3.9 ns at
# ss against 5.1 ns with buffers. The 0.3 ns skew bound in the tools' make
# file holds the port registers within 0.15 ns of their mean, where they
# spread 0.64 ns without it. Leaf clusters of up to 150 um keep routed
# leaf wires under the 0.9 mm and 0.3 ns of slew that they had reached.
export CTS_ARGS = -buf_list {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16} \
  $(PNR_CTS_SKEW_ARGS) -sink_clustering_max_diameter 150

# REPAIR MARGINS
# Margins for extraction
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top_route.tcl

# ANTENNAS
# Own global route repair
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top_antenna.tcl
# Sign-off's check after routing
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top_route_antenna.tcl
export ANTENNA_CHECK_EXE ?= openroad

# FINAL
# Slow corner extraction rules
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
