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
# Run-time copies from top.mk: Liberty without the 0.04 ns pin slew limit, LEF with antenna gate areas
MACRO_VIEWS = $(TOP_WORK)/macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(MACRO_VIEWS)/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(MACRO_VIEWS)/$(name)_TT_1p8V_25C.lib)

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PARTITION_SLOW_LIB)
# The partition's GDS has its pin shapes on the drawing datatype too, so
# that the top's wires that end on them touch drawn metal.
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds) $(PARTITION_GDS)

# CORNERS
# The SRAMs have a typical view only, used at both corners with the SDC's derate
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
# The top's own chains are 24 to 31; chains 0 to 23 belong to the partitions.
export SCAN_CHAIN_COUNT = 8
export SCAN_CHAIN_FIRST = 24
export SCAN_CHAIN_LIMIT = 1000
export SCAN_OUTPUT_BUFFER = sky130_fd_sc_hd__buf_4

# PLACEMENT
# The top's cells fill a sixth of the free core, so the density sets how far
# each unit spreads: at 0.55 the row controllers spilled along the ring
# channels and met their own halves across the corners.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/top_channels.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/top_place.tcl
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/quadrant_padding.tcl

# CLOCK TREE
# The constraints are read again after the tree, and the repair runs there.
# The flow unsets SDC_FILE before that step, so its path travels under
# another name.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/top_cts_tap.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export PROJECT_ROOT

# Inverters reach the registers sooner at ss than the tree builder's own
# choice of buffers (3.4 to 3.9 ns against 5.1 ns at the latest register,
# with the same balance to the partitions' flops). Without a skew limit the
# registers at the ports spread 0.64 ns about their mean at ss, over the
# 0.5 ns that the port budgets allow. A skew bound of 0.3 ns, given in the
# tools' make file, keeps them within 0.15 ns.
# Leaf clusters of up to 150 um keep the leaf wires short, whose routed
# length had reached 0.9 mm and 0.3 ns of slew at the registers.
export CTS_ARGS = -buf_list {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16} \
  $(PNR_CTS_SKEW_ARGS) -sink_clustering_max_diameter 150

# REPAIR MARGINS
# Hold is repaired at every corner with margin for extraction, the fast one
# binding; setup keeps a little in hand for the extracted wires.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top_route.tcl

# ANTENNAS
# The global-route repair runs in its own hook with a ratio margin. The
# repair after detailed routing stays as the flow has it.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top_antenna.tcl
# OpenROAD's antenna check, as sign-off runs it, reads the routed design
# after detailed routing.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top_route_antenna.tcl
export ANTENNA_CHECK_EXE ?= openroad

# FINAL
# Extraction for the final report at the slow corner's wires
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
