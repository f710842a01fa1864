name,figure,value
xp_port,bench_cycles,4075
xp_port,bench_latency_cycles,4
xp_port,bench_port_gbps,360.04
xp_port,cell_area_um2,2716.88
xp_port,core_area_um2,6759.93
xp_port,die_area_um2,7120.11
xp_port,excepted_endpoints,0
xp_port,exceptions,2
xp_port,hold_slack_ns,0.0045
xp_port,period_ns,0.8888
xp_port,power_mw,52.3665
xp_port,setup_slack_ns,0.003114
xp_port,synth_cells,13880
xp_port,timed_endpoints,16402
xp_port,wire_length_um,144172
xp_top,bench_cycles,4075
xp_top,bench_latency_cycles,4
xp_top,bench_port_gbps,360.04
xp_top,cell_area_um2,8416.32
xp_top,core_area_um2,68733.1
xp_top,die_area_um2,68733.1
xp_top,excepted_endpoints,5424
xp_top,exceptions,12
xp_top,hold_slack_ns,0.009084
xp_top,max_delays_ns,10.8888
xp_top,period_ns,0.8888
xp_top,power_mw,313.876
xp_top,setup_slack_ns,0.014749
xp_top,synth_cells,29960
xp_top,timed_endpoints,44603
xp_top,wire_length_um,1.35977e+06
xp_vport,bench_cycles,4075
xp_vport,bench_latency_cycles,4
xp_vport,bench_port_gbps,360.04
xp_vport,cell_area_um2,3543.74
xp_vport,core_area_um2,8535.9
xp_vport,die_area_um2,8939.71
xp_vport,excepted_endpoints,0
xp_vport,exceptions,3
xp_vport,hold_slack_ns,0.008507
xp_vport,period_ns,0.8888
xp_vport,power_mw,54.5842
xp_vport,setup_slack_ns,0.005048
xp_vport,synth_cells,18390
xp_vport,timed_endpoints,21662
xp_vport,wire_length_um,171180
