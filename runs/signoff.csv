name,figure,value
red_tile,bench_egress_cycles_per_block,2
red_tile,bench_idle_block_latency_cycles,29
red_tile,bench_idle_end_ns,1166.5
red_tile,bench_idle_start_ns,166.5
red_tile,bench_ingress_to_egress_cycles,30
red_tile,bench_ingress_to_egress_max_cycles,30
red_tile,bench_workload_end_ns,839.5
red_tile,bench_workload_start_ns,79.5
red_tile,cell_area_um2,2468.32
red_tile,core_area_um2,4221.43
red_tile,die_area_um2,4352.07
red_tile,excepted_endpoints,0
red_tile,exceptions,2
red_tile,hold_slack_ns,0.005868
red_tile,period_ns,1
red_tile,power_mw,8.4843
red_tile,setup_slack_ns,0.03263
red_tile,synth_cells,15850
red_tile,timed_endpoints,10566
red_tile,wire_length_um,75734.1
red_top,bench_egress_cycles_per_block,2
red_top,bench_idle_block_latency_cycles,29
red_top,bench_idle_end_ns,1166.5
red_top,bench_idle_start_ns,166.5
red_top,bench_ingress_to_egress_cycles,30
red_top,bench_ingress_to_egress_max_cycles,30
red_top,bench_workload_end_ns,839.5
red_top,bench_workload_start_ns,79.5
red_top,cell_area_um2,14100.3
red_top,core_area_um2,132266
red_top,die_area_um2,132266
red_top,excepted_endpoints,64
red_top,exceptions,4
red_top,hold_slack_ns,-0.027107
red_top,period_ns,1
red_top,power_mw,367.893
red_top,setup_slack_ns,-0.026784
red_top,synth_cells,55380
red_top,timed_endpoints,97126
red_top,wire_length_um,1.58822e+06
