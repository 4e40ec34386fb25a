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
