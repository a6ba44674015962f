name,figure,value
ring_lane,bench_cycles,2400
ring_lane,bench_eject_flits_per_cycle,1
ring_lane,bench_inject_flits_per_cycle,1
ring_lane,bench_ring_flits_per_cycle,4
ring_lane,cell_area_um2,1974.31
ring_lane,core_area_um2,6365.28
ring_lane,die_area_um2,6422.11
ring_lane,excepted_endpoints,0
ring_lane,exceptions,2
ring_lane,hold_slack_ns,0.004267
ring_lane,period_ns,1.176
ring_lane,power_mw,21.3295
ring_lane,setup_slack_ns,0.087039
ring_lane,synth_cells,8295
ring_lane,timed_endpoints,15439
ring_lane,wire_length_um,252370
ring_lane_900,bench_cycles,2400
ring_lane_900,bench_eject_flits_per_cycle,1
ring_lane_900,bench_inject_flits_per_cycle,1
ring_lane_900,bench_ring_flits_per_cycle,4
ring_lane_900,cell_area_um2,1974.31
ring_lane_900,core_area_um2,6365.28
ring_lane_900,die_area_um2,6422.11
ring_lane_900,excepted_endpoints,0
ring_lane_900,exceptions,2
ring_lane_900,hold_slack_ns,0.004267
ring_lane_900,period_ns,1.111
ring_lane_900,power_mw,22.4984
ring_lane_900,setup_slack_ns,0.022039
ring_lane_900,synth_cells,8295
ring_lane_900,timed_endpoints,15439
ring_lane_900,wire_length_um,252370
ring_stop,bench_cycles,2400
ring_stop,bench_eject_flits_per_cycle,1
ring_stop,bench_inject_flits_per_cycle,1
ring_stop,bench_ring_flits_per_cycle,4
ring_stop,cell_area_um2,1894.39
ring_stop,core_area_um2,147582
ring_stop,die_area_um2,147687
ring_stop,excepted_endpoints,272
ring_stop,exceptions,14
ring_stop,hold_slack_ns,0.002326
ring_stop,max_delays_ns,1.176
ring_stop,period_ns,1.176
ring_stop,power_mw,204.11
ring_stop,setup_slack_ns,0.029559
ring_stop,synth_cells,4647
ring_stop,timed_endpoints,27562
ring_stop,wire_length_um,681107
ring_stop_a1,bench_cycles,2400
ring_stop_a1,bench_eject_flits_per_cycle,1
ring_stop_a1,bench_inject_flits_per_cycle,1
ring_stop_a1,bench_ring_flits_per_cycle,4
ring_stop_a1,cell_area_um2,1894.39
ring_stop_a1,core_area_um2,147582
ring_stop_a1,die_area_um2,147687
ring_stop_a1,excepted_endpoints,272
ring_stop_a1,exceptions,14
ring_stop_a1,hold_slack_ns,0.002294
ring_stop_a1,max_delays_ns,1.176
ring_stop_a1,period_ns,1.176
ring_stop_a1,power_mw,204.111
ring_stop_a1,setup_slack_ns,0.0276
ring_stop_a1,synth_cells,4578
ring_stop_a1,timed_endpoints,27564
ring_stop_a1,wire_length_um,681300
tile_queues,bench_cycles,2400
tile_queues,bench_eject_flits_per_cycle,1
tile_queues,bench_inject_flits_per_cycle,1
tile_queues,bench_ring_flits_per_cycle,4
tile_queues,cell_area_um2,5704.94
tile_queues,core_area_um2,28110.1
tile_queues,die_area_um2,28210.7
tile_queues,excepted_endpoints,0
tile_queues,exceptions,2
tile_queues,hold_slack_ns,0.00788
tile_queues,period_ns,1.176
tile_queues,power_mw,101.973
tile_queues,setup_slack_ns,0.106242
tile_queues,synth_cells,17929
tile_queues,timed_endpoints,48974
tile_queues,wire_length_um,660142
tile_queues_900,bench_cycles,2400
tile_queues_900,bench_eject_flits_per_cycle,1
tile_queues_900,bench_inject_flits_per_cycle,1
tile_queues_900,bench_ring_flits_per_cycle,4
tile_queues_900,cell_area_um2,5704.94
tile_queues_900,core_area_um2,28110.1
tile_queues_900,die_area_um2,28210.7
tile_queues_900,excepted_endpoints,0
tile_queues_900,exceptions,2
tile_queues_900,hold_slack_ns,0.00788
tile_queues_900,period_ns,1.111
tile_queues_900,power_mw,107.668
tile_queues_900,setup_slack_ns,0.041242
tile_queues_900,synth_cells,17929
tile_queues_900,timed_endpoints,48974
tile_queues_900,wire_length_um,660142
