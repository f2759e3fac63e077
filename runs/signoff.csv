name,figure,value
verdin_ddc,bench_lane_msps,1000
verdin_ddc,cell_area_um2,12183.9
verdin_ddc,core_area_um2,27670.5
verdin_ddc,die_area_um2,28413.7
verdin_ddc,excepted_endpoints,3734
verdin_ddc,exceptions,27
verdin_ddc,hold_slack_ns,0.016041
verdin_ddc,max_delays_ns,7.4
verdin_ddc,period_ns,0.8889
verdin_ddc,power_mw,123.989
verdin_ddc,setup_slack_ns,0.027318
verdin_ddc,synth_cells,73460
verdin_ddc,timed_endpoints,84434
verdin_ddc,wire_length_um,378906
