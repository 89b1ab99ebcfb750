name,figure,value
policer,bench_cycles,4552
policer,bench_throughput_gpps,1.25
policer,cell_area_um2,6139.83
policer,core_area_um2,80033.4
policer,die_area_um2,81570.8
policer,excepted_endpoints,3144
policer,exceptions,8
policer,hold_slack_ns,0.007905
policer,max_delays_ns,5.8
policer,period_ns,0.8
policer,power_mw,309.314
policer,setup_slack_ns,0.002519
policer,synth_cells,27175
policer,timed_endpoints,32178
policer,wire_length_um,483583
policer-eco_a,bench_cycles,4552
policer-eco_a,bench_throughput_gpps,1.25
policer-eco_a,cell_area_um2,6138.92
policer-eco_a,cells_moved_percent,0
policer-eco_a,core_area_um2,80033.4
policer-eco_a,die_area_um2,81570.8
policer-eco_a,excepted_endpoints,3144
policer-eco_a,exceptions,8
policer-eco_a,hold_slack_ns,0.008179
policer-eco_a,max_delays_ns,5.8
policer-eco_a,period_ns,0.8
policer-eco_a,power_mw,309.335
policer-eco_a,setup_slack_ns,0.003948
policer-eco_a,synth_cells,27105
policer-eco_a,timed_endpoints,32186
policer-eco_a,wire_length_um,483630
policer-eco_b,bench_cycles,4564
policer-eco_b,bench_throughput_gpps,1.25
policer-eco_b,cell_area_um2,6147.73
policer-eco_b,cells_moved_percent,0
policer-eco_b,core_area_um2,80033.4
policer-eco_b,die_area_um2,81570.8
policer-eco_b,excepted_endpoints,3164
policer-eco_b,exceptions,8
policer-eco_b,hold_slack_ns,0.002243
policer-eco_b,max_delays_ns,5.8
policer-eco_b,period_ns,0.8
policer-eco_b,power_mw,309.419
policer-eco_b,setup_slack_ns,0.003864
policer-eco_b,synth_cells,27212
policer-eco_b,timed_endpoints,32230
policer-eco_b,wire_length_um,487908
sketch_row,bench_cycles,4552
sketch_row,bench_throughput_gpps,1.25
sketch_row,cell_area_um2,1775.1
sketch_row,core_area_um2,12933
sketch_row,die_area_um2,13436.9
sketch_row,excepted_endpoints,0
sketch_row,exceptions,2
sketch_row,hold_slack_ns,0.008561
sketch_row,period_ns,0.8
sketch_row,power_mw,58.268
sketch_row,setup_slack_ns,0.007121
sketch_row,synth_cells,10032
sketch_row,timed_endpoints,8220
sketch_row,wire_length_um,132845
sketch_row-eco_a,bench_cycles,4552
sketch_row-eco_a,bench_throughput_gpps,1.25
sketch_row-eco_a,cell_area_um2,1779.43
sketch_row-eco_a,cells_moved_percent,0
sketch_row-eco_a,core_area_um2,12933
sketch_row-eco_a,die_area_um2,13436.9
sketch_row-eco_a,excepted_endpoints,0
sketch_row-eco_a,exceptions,2
sketch_row-eco_a,hold_slack_ns,0.006947
sketch_row-eco_a,period_ns,0.8
sketch_row-eco_a,power_mw,58.2948
sketch_row-eco_a,setup_slack_ns,0.007161
sketch_row-eco_a,synth_cells,10102
sketch_row-eco_a,timed_endpoints,8224
sketch_row-eco_a,wire_length_um,133164
