name,figure,value
sce_tile,bench_timestep_cycles,6235
sce_tile,cell_area_um2,4107.07
sce_tile,core_area_um2,6695.78
sce_tile,die_area_um2,7096.11
sce_tile,excepted_endpoints,0
sce_tile,exceptions,2
sce_tile,hold_slack_ns,0.006306
sce_tile,period_ns,0.943
sce_tile,power_mw,8.34516
sce_tile,setup_slack_ns,0.010193
sce_tile,synth_cells,27467
sce_tile,timed_endpoints,18056
sce_tile,wire_length_um,127213
