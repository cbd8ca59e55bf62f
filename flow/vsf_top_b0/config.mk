export DESIGN_NAME = vsf_top
export DESIGN_NICKNAME = vsf_top
export PLATFORM = sky130hd

# REVISION B0
# ECO 1's function with the AXI master's window of ECO 2 in the
# constraints, and spare cells; die, ports, pins and pin order are
# release 1.0's.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_ROOT ?= $(PROJECT_ROOT)/build
TOP_WORK ?= $(BUILD_ROOT)/flow/vsf_top_b0

# INPUTS
TOP_NETLIST ?= $(BUILD_ROOT)/eco/synth/vsf_top/synth.v
TOP_SDC ?= $(BUILD_ROOT)/b0/vsf_top_func.sdc
PARTITION_VIEWS ?= $(BUILD_ROOT)/flow/vsf_quadrant_b0/results/sky130hd/vsf_quadrant/base/views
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

export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/top_place.tcl

# SPARE CELLS
# Groups of spare cells go in after detailed placement, because before it
# the buffers of global placement and its repair still lie strewn along
# their nets. The chains are stitched after them (doc/plan.rst, Revision B0).
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/b0_top_detail_place.tcl
export SPARE_RADIUS = 140
export SPARE_CLOCKS = clk axi_clk
export SPARE_AREA_RANGE = 1.5 3.0
export SPARE_LEGALISE = 1
# The density is 0.70, because the top's cells fill a sixth of the
# free core and at 0.55 the row controllers spilled along the ring
# channels and met their own halves across the corners.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/top_cts_tap.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/b0_top_cts.tcl
# The tree is built without the 1.6 times fallback of release 1.0's and
# reaches the registers up to 1.4 ns sooner at ss. Delay at the root
# restores release 1.0's mean arrival of clk, 5.69 ns at ss in sign-off.
export CLOCK_MEAN_ARRIVAL = 5.69
# The post-tree hook reads the constraints again and repairs. The flow
# unsets SDC_FILE before that step, so its path goes as FLOW_SDC_FILE.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export PROJECT_ROOT

# The tree uses inverters, which reach the registers at 3.4 to 3.9 ns at
# ss against 5.1 ns with buffers. The 0.3 ns skew bound in the tools' make
# file holds the port registers within 0.15 ns of their mean. Leaf clusters
# of up to 150 um keep routed leaf wires under 0.9 mm. The builder's own
# slew aim of 162.8 ps at the leaves cannot be kept there, and without an
# aim of its own it builds the whole tree for 1.6 times its limits; 0.25 ns
# at ss keeps the registers' clock slew under 0.15 ns at tt.
export CTS_ARGS = -buf_list {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16} \
  $(PNR_CTS_SKEW_ARGS) -sink_clustering_max_diameter 150 -max_slew 0.25

# REPAIR MARGINS
# Margins for extraction
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top_route.tcl

# ANTENNAS
# Own global route repair
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/b0_top_antenna.tcl
# Sign-off's check after routing, then delay cells ahead of the clock
# gates of the histogram capture registers wherever the top uses more than
# 7.15 ns of its 7.3 ns share on a histogram output, judged on the
# extracted layout. Flat timing read the share 37 ps fuller than this
# extraction (runs/023, runs/025).
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/b0_top_route.tcl
export HIST_AIM = 7.15
export HIST_VIEW = $(PARTITION_SLOW_LIB)
export ANTENNA_CHECK_EXE ?= openroad

# FINAL
# Slow corner extraction rules
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
