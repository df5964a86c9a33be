name,figure,value
mxu_cluster,bench_cycles,5888
mxu_cluster,bench_fp4_macs_per_cycle,256
mxu_cluster,bench_fp6_macs_per_cycle,160
mxu_cluster,bench_fp8_macs_per_cycle,128
mxu_cluster,bench_int4_macs_per_cycle,256
mxu_cluster,bench_int8_macs_per_cycle,64
mxu_cluster,bench_mbist_cycles,2806
mxu_cluster,bench_steady_from_ns,3797.3
mxu_cluster,bench_steady_to_ns,6074.7
mxu_cluster,cell_area_um2,4427.3
mxu_cluster,core_area_um2,119859
mxu_cluster,die_area_um2,119859
mxu_cluster,excepted_endpoints,995
mxu_cluster,exceptions,30
mxu_cluster,hold_slack_ns,0.011351
mxu_cluster,max_delays_ns,1.111
mxu_cluster,period_ns,1.111
mxu_cluster,power_mw,127.69
mxu_cluster,setup_slack_ns,0.074956
mxu_cluster,synth_cells,17664
mxu_cluster,timed_endpoints,54987
mxu_cluster,wire_length_um,742913
mxu_tile,bench_cycles,5888
mxu_tile,bench_fp4_macs_per_cycle,256
mxu_tile,bench_fp6_macs_per_cycle,160
mxu_tile,bench_fp8_macs_per_cycle,128
mxu_tile,bench_int4_macs_per_cycle,256
mxu_tile,bench_int8_macs_per_cycle,64
mxu_tile,bench_mbist_cycles,2806
mxu_tile,bench_steady_from_ns,3797.3
mxu_tile,bench_steady_to_ns,6074.7
mxu_tile,cell_area_um2,7718.96
mxu_tile,core_area_um2,19947.9
mxu_tile,die_area_um2,20562.7
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,8
mxu_tile,hold_slack_ns,0.008853
mxu_tile,period_ns,1.111
mxu_tile,power_mw,26.5525
mxu_tile,setup_slack_ns,0.058665
mxu_tile,synth_cells,45246
mxu_tile,timed_endpoints,78246
mxu_tile,wire_length_um,322506
mxu_tile_eco,cell_area_um2,7718.96
mxu_tile_eco,core_area_um2,19947.9
mxu_tile_eco,die_area_um2,20562.7
mxu_tile_eco,excepted_endpoints,0
mxu_tile_eco,exceptions,8
mxu_tile_eco,hold_slack_ns,0.008853
mxu_tile_eco,period_ns,1.111
mxu_tile_eco,power_mw,26.5528
mxu_tile_eco,setup_slack_ns,0.058666
mxu_tile_eco,synth_cells,45202
mxu_tile_eco,timed_endpoints,78246
mxu_tile_eco,wire_length_um,322519
