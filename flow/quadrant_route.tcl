# TIE CELL PADDING
source $::env(PROJECT_ROOT)/flow/quadrant_padding.tcl

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# Only a tenth of met1 and met2 is held back, for pin access, and met3 and
# met4 are given in full. The cells fill 72% of the core after repair, and
# the usual reserve of 0.6, 0.45, 0.2 and 0.15 left 1,890 tracks over
# capacity.
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0
set_global_routing_layer_adjustment met4 0

# INPUT DIODES
source $::env(PROJECT_ROOT)/flow/quadrant_diodes.tcl
