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
vsf_quadrant_b0,bench_seed_interval_cycles,22
vsf_quadrant_b0,cell_area_um2,296285
vsf_quadrant_b0,core_area_um2,401635
vsf_quadrant_b0,die_area_um2,408632
vsf_quadrant_b0,excepted_endpoints,0
vsf_quadrant_b0,exceptions,2
vsf_quadrant_b0,hold_slack_ns,0.132137
vsf_quadrant_b0,period_ns,9.615
vsf_quadrant_b0,power_mw,23.6526
vsf_quadrant_b0,setup_slack_ns,0.449392
vsf_quadrant_b0,synth_cells,20167
vsf_quadrant_b0,timed_endpoints,20281
vsf_quadrant_b0,wire_length_um,895766
vsf_quadrant_b0_trial,bench_seed_interval_cycles,22
vsf_quadrant_b0_trial,cell_area_um2,296285
vsf_quadrant_b0_trial,core_area_um2,401635
vsf_quadrant_b0_trial,die_area_um2,408632
vsf_quadrant_b0_trial,excepted_endpoints,0
vsf_quadrant_b0_trial,exceptions,2
vsf_quadrant_b0_trial,hold_slack_ns,0.132137
vsf_quadrant_b0_trial,period_ns,9.615
vsf_quadrant_b0_trial,power_mw,23.6526
vsf_quadrant_b0_trial,setup_slack_ns,0.449392
vsf_quadrant_b0_trial,synth_cells,20167
vsf_quadrant_b0_trial,timed_endpoints,20281
vsf_quadrant_b0_trial,wire_length_um,895775
vsf_top,bench_seed_interval_cycles,22
vsf_top,cell_area_um2,320605
vsf_top,core_area_um2,6.44808e+06
vsf_top,die_area_um2,6.72421e+06
vsf_top,die_aspect_height,0.883309
vsf_top,die_aspect_width,1.13211
vsf_top,excepted_endpoints,0
vsf_top,exceptions,2
vsf_top,hold_slack_ns,0.073239
vsf_top,period_ns,9.615
vsf_top,power_mw,229.787
vsf_top,setup_slack_ns,0.817288
vsf_top,synth_cells,13511
vsf_top,timed_endpoints,29984
vsf_top,wire_length_um,2.06942e+06
vsf_top_b0,bench_seed_interval_cycles,22
vsf_top_b0,cell_area_um2,320851
vsf_top_b0,core_area_um2,6.44808e+06
vsf_top_b0,die_area_um2,6.72421e+06
vsf_top_b0,die_aspect_height,0.883309
vsf_top_b0,die_aspect_width,1.13211
vsf_top_b0,excepted_endpoints,0
vsf_top_b0,exceptions,2
vsf_top_b0,hold_slack_ns,0.110456
vsf_top_b0,period_ns,9.615
vsf_top_b0,power_mw,232.038
vsf_top_b0,setup_slack_ns,0.222542
vsf_top_b0,synth_cells,13389
vsf_top_b0,timed_endpoints,30285
vsf_top_b0,wire_length_um,2.04296e+06
vsf_top_b0_trial,bench_seed_interval_cycles,22
vsf_top_b0_trial,cell_area_um2,320851
vsf_top_b0_trial,core_area_um2,6.44808e+06
vsf_top_b0_trial,die_area_um2,6.72421e+06
vsf_top_b0_trial,die_aspect_height,0.883309
vsf_top_b0_trial,die_aspect_width,1.13211
vsf_top_b0_trial,excepted_endpoints,0
vsf_top_b0_trial,exceptions,2
vsf_top_b0_trial,hold_slack_ns,0.110456
vsf_top_b0_trial,period_ns,9.615
vsf_top_b0_trial,power_mw,232.038
vsf_top_b0_trial,setup_slack_ns,0.222542
vsf_top_b0_trial,synth_cells,13389
vsf_top_b0_trial,timed_endpoints,30285
vsf_top_b0_trial,wire_length_um,2.04305e+06
vsf_top_eco1,bench_seed_interval_cycles,22
vsf_top_eco1,cell_area_um2,320701
vsf_top_eco1,core_area_um2,6.44808e+06
vsf_top_eco1,die_area_um2,6.72421e+06
vsf_top_eco1,die_aspect_height,0.883309
vsf_top_eco1,die_aspect_width,1.13211
vsf_top_eco1,excepted_endpoints,0
vsf_top_eco1,exceptions,2
vsf_top_eco1,hold_slack_ns,0.086788
vsf_top_eco1,period_ns,9.615
vsf_top_eco1,power_mw,229.792
vsf_top_eco1,setup_slack_ns,0.20883
vsf_top_eco1,synth_cells,13543
vsf_top_eco1,timed_endpoints,29985
vsf_top_eco1,wire_length_um,2.0707e+06
vsf_top_eco2,bench_seed_interval_cycles,22
vsf_top_eco2,cell_area_um2,322687
vsf_top_eco2,core_area_um2,6.44808e+06
vsf_top_eco2,die_area_um2,6.72421e+06
vsf_top_eco2,die_aspect_height,0.883309
vsf_top_eco2,die_aspect_width,1.13211
vsf_top_eco2,excepted_endpoints,0
vsf_top_eco2,exceptions,2
vsf_top_eco2,hold_slack_ns,0.088224
vsf_top_eco2,period_ns,9.615
vsf_top_eco2,power_mw,229.794
vsf_top_eco2,setup_slack_ns,0.206918
vsf_top_eco2,synth_cells,13543
vsf_top_eco2,timed_endpoints,29985
vsf_top_eco2,wire_length_um,2.07421e+06
