PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT

# DESIGN
export DESIGN_NAME = vsf_quadrant
export DESIGN_NICKNAME = vsf_quadrant
export PLATFORM = sky130hd

# REVISION B0
# Release 1.0's partition with spare cells; outline, pins and pin order
# are release 1.0's.

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/vsf_quadrant/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/vsf_quadrant_func.sdc

# CORNERS
CELL_LIBRARY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBRARY)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(CELL_LIBRARY)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# FLOORPLAN
# The flow's first outline counts plain flops, so the floorplan script sizes
# the partition again with every flop as its scan twin.
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 1.15
export CORE_MARGIN = 2.5

# Frozen core (commit 3f5549d)
export FROZEN_CORE_SIZE = 590.64 680.00
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/quadrant_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/quadrant_pdn.tcl

# Taps from the floorplan script
export TAPCELL_TCL =

# SCAN
export SCAN_CHAIN_COUNT = 6
export SCAN_CHAIN_FIRST = 0
export SCAN_CHAIN_LIMIT = 1000
export SCAN_OUTPUT_BUFFER = sky130_fd_sc_hd__buf_4

# PLACEMENT
# The placer's own repair is dropped, and the repair after global placement
# buffers on settled wires. Run at an early overflow, it buffered for the slew
# limit on wires longer than they end up and took 12.7% more cell area (67.8%
# placed against 63.3%) for 0.14 ns of slack.
export PLACE_DENSITY = 0.68
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/b0_global_place.tcl

# SPARE CELLS
# Groups of spare cells go in after global placement and before the chains
# are stitched (doc/plan.rst, Revision B0).
export SPARE_RADIUS = 80
export SPARE_CLOCKS = clk
export SPARE_AREA_RANGE = 1.5 3.0
export SPARE_COVER_SKIP = __(clk)?(buf|inv|bufinv|bufbuf|conb|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$$

# CLOCK TREE
# The constraints are read again after the tree, where the repair runs,
# because the port budgets follow the built tree. The flow unsets SDC_FILE
# before that step, so its path travels as FLOW_SDC_FILE.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/quadrant_padding.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/b0_quadrant_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)

# An inverter tree reaches the registers sooner at ss than the stock
# buffers (2.12 to 2.24 ns against 2.27 to 2.39 ns), within the 2.3 ns
# budget and with 0.12 ns of skew.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16

# REPAIR MARGINS
# Setup and hold margins
# Setup aims 0.15 ns above zero: flat timing under the project's own
# extraction read release 1.0's partition paths 0.195 ns slower than
# sign-off did (runs/019), and B0 keeps at least 0.10 ns there.
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.15

# Slew and load repair aim under the limits, because routed wires left nine
# pins at up to 0.53 ns against the 0.5 ns limit at ss.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# Setup repair area
export SETUP_REPAIR_AREA = 6

# Hold repair area above the setup ceiling
export HOLD_REPAIR_AREA = 2

# ROUTING
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/quadrant_route.tcl
export OR_SEED = 17

# ANTENNAS
# Own repair after global routing
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/quadrant_antenna.tcl

# FINAL
# Slow extraction and supplies
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export PWR_NETS_VOLTAGES = VPWR 1.6
export GND_NETS_VOLTAGES = VGND 0.0
