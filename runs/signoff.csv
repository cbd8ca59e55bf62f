name,figure,value
vsf_quadrant,bench_seed_interval_cycles,22
vsf_quadrant,cell_area_um2,291745
vsf_quadrant,core_area_um2,401635
vsf_quadrant,die_area_um2,408632
vsf_quadrant,excepted_endpoints,0
vsf_quadrant,exceptions,2
vsf_quadrant,hold_slack_ns,0.098264
vsf_quadrant,period_ns,9.615
vsf_quadrant,power_mw,22.8193
vsf_quadrant,setup_slack_ns,0.199019
vsf_quadrant,synth_cells,20167
vsf_quadrant,timed_endpoints,20113
vsf_quadrant,wire_length_um,947539
