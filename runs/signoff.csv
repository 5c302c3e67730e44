name,figure,value
tile,bench_cycles,4964
tile,bench_express_flits_per_cycle,1
tile,bench_hop_cycles,2
tile,bench_inject_cycles,4
tile,bench_throughput_end_ns,2443.19
tile,bench_throughput_start_ns,276.556
tile,bench_tile_flits_per_cycle,4
tile,bench_transit_end_ns,4110.02
tile,bench_transit_start_ns,2443.19
tile,bench_workload_end_ns,4110.02
tile,bench_workload_start_ns,276.556
tile,cell_area_um2,3939.34
tile,core_area_um2,6677.06
tile,die_area_um2,7056.14
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.011539
tile,period_ns,0.833
tile,power_mw,24.3352
tile,setup_slack_ns,0.004585
tile,synth_cells,17107
tile,timed_endpoints,24556
tile,wire_length_um,158147
top-throughput,bench_cycles,4964
top-throughput,bench_express_flits_per_cycle,1
top-throughput,bench_hop_cycles,2
top-throughput,bench_inject_cycles,4
top-throughput,bench_throughput_end_ns,2443.19
top-throughput,bench_throughput_start_ns,276.556
top-throughput,bench_tile_flits_per_cycle,4
top-throughput,bench_transit_end_ns,4110.02
top-throughput,bench_transit_start_ns,2443.19
top-throughput,bench_workload_end_ns,4110.02
top-throughput,bench_workload_start_ns,276.556
top-throughput,cell_area_um2,4881.92
top-throughput,core_area_um2,81181.8
top-throughput,die_area_um2,83818.1
top-throughput,excepted_endpoints,304
top-throughput,exceptions,6
top-throughput,hold_slack_ns,0.007943
top-throughput,max_delays_ns,1.666
top-throughput,period_ns,0.833
top-throughput,power_mw,218.848
top-throughput,setup_slack_ns,0.012889
top-throughput,synth_cells,15973
top-throughput,timed_endpoints,40754
top-throughput,wire_length_um,546531
top-transit,bench_cycles,4964
top-transit,bench_express_flits_per_cycle,1
top-transit,bench_hop_cycles,2
top-transit,bench_inject_cycles,4
top-transit,bench_throughput_end_ns,2443.19
top-transit,bench_throughput_start_ns,276.556
top-transit,bench_tile_flits_per_cycle,4
top-transit,bench_transit_end_ns,4110.02
top-transit,bench_transit_start_ns,2443.19
top-transit,bench_workload_end_ns,4110.02
top-transit,bench_workload_start_ns,276.556
top-transit,cell_area_um2,4881.92
top-transit,core_area_um2,81181.8
top-transit,die_area_um2,83818.1
top-transit,excepted_endpoints,304
top-transit,exceptions,6
top-transit,hold_slack_ns,0.007943
top-transit,max_delays_ns,1.666
top-transit,period_ns,0.833
top-transit,power_mw,248.296
top-transit,setup_slack_ns,0.012889
top-transit,synth_cells,15973
top-transit,timed_endpoints,40754
top-transit,wire_length_um,546531
