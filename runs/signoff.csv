name,figure,value
pickaxe_mdm,bench_fill_cycles,64
pickaxe_mdm,bench_read_latency_cycles,12
pickaxe_mdm,bench_rowhit_bytes_per_cycle,16
pickaxe_mdm,cell_area_um2,11091
pickaxe_mdm,core_area_um2,43677
pickaxe_mdm,die_area_um2,45538.6
pickaxe_mdm,excepted_endpoints,71276
pickaxe_mdm,exceptions,54
pickaxe_mdm,hold_slack_ns,0.002276
pickaxe_mdm,max_delays_ns,16.978
pickaxe_mdm,period_ns,0.889
pickaxe_mdm,power_mw,94.0978
pickaxe_mdm,setup_slack_ns,0.060171
pickaxe_mdm,synth_cells,54614
pickaxe_mdm,timed_endpoints,136025
pickaxe_mdm,wire_length_um,687011
