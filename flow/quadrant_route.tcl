source $::env(PROJECT_ROOT)/flow/quadrant_padding.tcl

# LAYERS
# The partition routes on met1 to met4, with the clock on met3 and met4.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# A tenth of met1 and met2 is kept for pin access and escapes, and met3 and
# met4 are given in full. After the clock tree and repair the cells fill
# 72% of the core, and the reserve of 0.6, 0.45, 0.2 and 0.15 that eases
# detailed routing on sparser blocks left 1,890 tracks over capacity here.
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0
set_global_routing_layer_adjustment met4 0

# INPUT DIODES
source $::env(PROJECT_ROOT)/flow/quadrant_diodes.tcl
