name,figure,value
xp_port,bench_cycles,4075
xp_port,bench_latency_cycles,4
xp_port,bench_port_gbps,360.04
xp_port,cell_area_um2,2687.49
xp_port,core_area_um2,6734.05
xp_port,die_area_um2,7093.53
xp_port,excepted_endpoints,0
xp_port,exceptions,2
xp_port,hold_slack_ns,0.007563
xp_port,period_ns,0.8888
xp_port,power_mw,52.3626
xp_port,setup_slack_ns,-0.079663
xp_port,synth_cells,13815
xp_port,timed_endpoints,16402
xp_port,wire_length_um,141318
xp_vport,bench_cycles,3974
xp_vport,bench_latency_cycles,4
xp_vport,bench_port_gbps,360.04
xp_vport,cell_area_um2,3454.47
xp_vport,core_area_um2,8347.27
xp_vport,die_area_um2,8746.64
xp_vport,excepted_endpoints,0
xp_vport,exceptions,3
xp_vport,hold_slack_ns,0.007248
xp_vport,period_ns,0.8888
xp_vport,power_mw,54.5588
xp_vport,setup_slack_ns,-0.06764
xp_vport,synth_cells,17753
xp_vport,timed_endpoints,21662
xp_vport,wire_length_um,168605
