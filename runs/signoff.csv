name,figure,value
ring_lane,bench_cycles,2400
ring_lane,bench_eject_flits_per_cycle,1
ring_lane,bench_inject_flits_per_cycle,1
ring_lane,bench_ring_flits_per_cycle,4
ring_lane,cell_area_um2,1923.16
ring_lane,core_area_um2,6422.11
ring_lane,die_area_um2,6422.11
ring_lane,excepted_endpoints,0
ring_lane,exceptions,2
ring_lane,hold_slack_ns,0.005502
ring_lane,period_ns,1.176
ring_lane,power_mw,21.1118
ring_lane,setup_slack_ns,0.038668
ring_lane,synth_cells,8295
ring_lane,timed_endpoints,15440
ring_lane,wire_length_um,248880
