name,figure,value
aquifer_dgr,bench_cycles_per_visibility_facet,4
aquifer_dgr,bench_row_lanes,2
aquifer_dgr,cell_area_um2,14107.1
aquifer_dgr,core_area_um2,54343.8
aquifer_dgr,die_area_um2,54343.8
aquifer_dgr,excepted_endpoints,1496
aquifer_dgr,exceptions,8
aquifer_dgr,hold_slack_ns,0.009192
aquifer_dgr,lane_cycles_per_visibility_facet,8
aquifer_dgr,max_delays_ns,0.709
aquifer_dgr,period_ns,0.709
aquifer_dgr,power_mw,87.0665
aquifer_dgr,setup_slack_ns,0.040289
aquifer_dgr,synth_cells,76183
aquifer_dgr,timed_endpoints,73050
aquifer_dgr,wire_length_um,647997
aquifer_dgr_eco,bench_cycles_per_visibility_facet,4
aquifer_dgr_eco,bench_row_lanes,2
aquifer_dgr_eco,cell_area_um2,14083.6
aquifer_dgr_eco,core_area_um2,54343.8
aquifer_dgr_eco,die_area_um2,54343.8
aquifer_dgr_eco,excepted_endpoints,1496
aquifer_dgr_eco,exceptions,8
aquifer_dgr_eco,hold_slack_ns,0.009615
aquifer_dgr_eco,lane_cycles_per_visibility_facet,8
aquifer_dgr_eco,max_delays_ns,0.709
aquifer_dgr_eco,period_ns,0.709
aquifer_dgr_eco,power_mw,102.559
aquifer_dgr_eco,setup_slack_ns,0.03785
aquifer_dgr_eco,synth_cells,77610
aquifer_dgr_eco,timed_endpoints,72568
aquifer_dgr_eco,wire_length_um,659944
aquifer_dgr_eco_trial,bench_cycles_per_visibility_facet,4
aquifer_dgr_eco_trial,bench_row_lanes,2
aquifer_dgr_eco_trial,cell_area_um2,14107.1
aquifer_dgr_eco_trial,core_area_um2,54343.8
aquifer_dgr_eco_trial,die_area_um2,54343.8
aquifer_dgr_eco_trial,excepted_endpoints,1496
aquifer_dgr_eco_trial,exceptions,8
aquifer_dgr_eco_trial,hold_slack_ns,0.009192
aquifer_dgr_eco_trial,lane_cycles_per_visibility_facet,8
aquifer_dgr_eco_trial,max_delays_ns,0.709
aquifer_dgr_eco_trial,period_ns,0.709
aquifer_dgr_eco_trial,power_mw,87.0665
aquifer_dgr_eco_trial,setup_slack_ns,0.040289
aquifer_dgr_eco_trial,synth_cells,76183
aquifer_dgr_eco_trial,timed_endpoints,73050
aquifer_dgr_eco_trial,wire_length_um,648012
aquifer_dgr_saturation,bench_cycles_per_visibility_facet,4
aquifer_dgr_saturation,bench_row_lanes,2
aquifer_dgr_saturation,cell_area_um2,14107.1
aquifer_dgr_saturation,core_area_um2,54343.8
aquifer_dgr_saturation,die_area_um2,54343.8
aquifer_dgr_saturation,excepted_endpoints,1500
aquifer_dgr_saturation,exceptions,8
aquifer_dgr_saturation,hold_slack_ns,0.009192
aquifer_dgr_saturation,lane_cycles_per_visibility_facet,8
aquifer_dgr_saturation,max_delays_ns,0.709
aquifer_dgr_saturation,period_ns,0.709
aquifer_dgr_saturation,power_mw,87.0684
aquifer_dgr_saturation,setup_slack_ns,0.037953
aquifer_dgr_saturation,synth_cells,77994
aquifer_dgr_saturation,timed_endpoints,73054
aquifer_dgr_saturation,wire_length_um,648640
