name,figure,value
westbury_zdr,bench_focus_latency_cycles,25
westbury_zdr,bench_plane_interval_cycles,256
westbury_zdr,cell_area_um2,613752
westbury_zdr,core_area_um2,2.1131e+06
westbury_zdr,die_area_um2,2.24354e+06
westbury_zdr,excepted_endpoints,28
westbury_zdr,exceptions,8
westbury_zdr,hold_slack_ns,0.065366
westbury_zdr,max_delays_ns,5
westbury_zdr,period_ns,7.2727
westbury_zdr,power_mw,53.4446
westbury_zdr,setup_slack_ns,0.217144
westbury_zdr,synth_cells,40335
westbury_zdr,timed_endpoints,17852
westbury_zdr,wire_length_um,2.25867e+06
