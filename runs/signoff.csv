name,figure,value
sarawak_tam,bench_cycles,8152
sarawak_tam,bench_egress_latency_cycles,4
sarawak_tam,bench_tap_lane_gbps,99.53
sarawak_tam,cell_area_um2,10915.6
sarawak_tam,core_area_um2,27355
sarawak_tam,die_area_um2,28812
sarawak_tam,excepted_endpoints,40
sarawak_tam,exceptions,11
sarawak_tam,hold_slack_ns,0.003865
sarawak_tam,max_delays_ns,0.643
sarawak_tam,period_ns,0.643
sarawak_tam,power_mw,240.939
sarawak_tam,setup_slack_ns,0.041487
sarawak_tam,synth_cells,57478
sarawak_tam,timed_endpoints,70224
sarawak_tam,wire_length_um,567604
sarawak_tam_eco,bench_cycles,8152
sarawak_tam_eco,bench_egress_latency_cycles,4
sarawak_tam_eco,bench_tap_lane_gbps,99.53
sarawak_tam_eco,cell_area_um2,10915.6
sarawak_tam_eco,core_area_um2,27355
sarawak_tam_eco,die_area_um2,28812
sarawak_tam_eco,excepted_endpoints,40
sarawak_tam_eco,exceptions,11
sarawak_tam_eco,hold_slack_ns,0.003839
sarawak_tam_eco,max_delays_ns,0.643
sarawak_tam_eco,period_ns,0.643
sarawak_tam_eco,power_mw,240.962
sarawak_tam_eco,setup_slack_ns,0.031507
sarawak_tam_eco,synth_cells,57534
sarawak_tam_eco,timed_endpoints,70236
sarawak_tam_eco,wire_length_um,569909
