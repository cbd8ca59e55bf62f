# TIE CELL PADDING
# The clock tree and global routing stages legalize with one free site on
# each side of a tie, because a conb_1 that abuts some cells (o21ai_0,
# and3_1) breaks the kit's npc.2 rule. Padding in the detailed placement
# and post-route sessions too changed both tops' routes and left slew
# misses at ss (runs/015).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
