name,figure,value
pickaxe_mdm,bench_fill_cycles,64
pickaxe_mdm,bench_read_latency_cycles,12
pickaxe_mdm,bench_rowhit_bytes_per_cycle,16
pickaxe_mdm,cell_area_um2,12761.5
pickaxe_mdm,core_area_um2,43677
pickaxe_mdm,die_area_um2,45538.6
pickaxe_mdm,excepted_endpoints,9621
pickaxe_mdm,exceptions,46
pickaxe_mdm,hold_slack_ns,0.001031
pickaxe_mdm,max_delays_ns,11.089
pickaxe_mdm,period_ns,0.889
pickaxe_mdm,power_mw,112.981
pickaxe_mdm,setup_slack_ns,0.010064
pickaxe_mdm,synth_cells,77140
pickaxe_mdm,timed_endpoints,100607
pickaxe_mdm,wire_length_um,984141
