name,figure,value
sce_tile,bench_timestep_cycles,6235
sce_tile,cell_area_um2,4116.46
sce_tile,core_area_um2,6695.78
sce_tile,die_area_um2,7095.81
sce_tile,excepted_endpoints,0
sce_tile,exceptions,2
sce_tile,hold_slack_ns,0.005966
sce_tile,period_ns,0.943
sce_tile,power_mw,8.39292
sce_tile,setup_slack_ns,0.010058
sce_tile,synth_cells,27462
sce_tile,timed_endpoints,18060
sce_tile,wire_length_um,127602
sce_top,bench_timestep_cycles,6235
sce_top,cell_area_um2,6917.89
sce_top,core_area_um2,323250
sce_top,die_area_um2,325762
sce_top,excepted_endpoints,76
sce_top,exceptions,6
sce_top,hold_slack_ns,0.000825
sce_top,max_delays_ns,10.943
sce_top,period_ns,0.943
sce_top,power_mw,246.148
sce_top,setup_slack_ns,0.001272
sce_top,synth_cells,31393
sce_top,timed_endpoints,48130
sce_top,wire_length_um,1.08467e+06
