name,figure,value
cqe,bench_nz_per_lane_cycle,0.8266
cqe,bench_nz_per_lane_cycle_rows12,0.8609
cqe,bench_nz_per_lane_cycle_short,0.3232
cqe,cell_area_um2,15422.9
cqe,core_area_um2,29794.5
cqe,die_area_um2,41150.6
cqe,excepted_endpoints,1612
cqe,exceptions,17
cqe,hold_slack_ns,0.010376
cqe,max_delays_ns,0.909
cqe,period_ns,0.952
cqe,power_mw,176.685
cqe,setup_slack_ns,0.049204
cqe,synth_cells,74746
cqe,timed_endpoints,92006
cqe,wire_length_um,703605
cqe_compact,bench_nz_per_lane_cycle,0.8266
cqe_compact,bench_nz_per_lane_cycle_rows12,0.8609
cqe_compact,bench_nz_per_lane_cycle_short,0.3232
cqe_compact,cell_area_um2,15453.3
cqe_compact,core_area_um2,27993.6
cqe_compact,die_area_um2,39023.1
cqe_compact,excepted_endpoints,1612
cqe_compact,exceptions,17
cqe_compact,hold_slack_ns,0.010107
cqe_compact,max_delays_ns,0.909
cqe_compact,period_ns,0.952
cqe_compact,power_mw,177.36
cqe_compact,setup_slack_ns,0.070115
cqe_compact,synth_cells,74490
cqe_compact,timed_endpoints,92170
cqe_compact,wire_length_um,652840
cqe_eco1,bench_nz_per_lane_cycle,0.8266
cqe_eco1,bench_nz_per_lane_cycle_rows12,0.8609
cqe_eco1,bench_nz_per_lane_cycle_short,0.3232
cqe_eco1,cell_area_um2,15455.8
cqe_eco1,core_area_um2,29794.5
cqe_eco1,die_area_um2,41150.6
cqe_eco1,excepted_endpoints,1612
cqe_eco1,exceptions,17
cqe_eco1,hold_slack_ns,0.010386
cqe_eco1,max_delays_ns,0.909
cqe_eco1,period_ns,0.952
cqe_eco1,power_mw,176.768
cqe_eco1,setup_slack_ns,0.049204
cqe_eco1,synth_cells,74490
cqe_eco1,timed_endpoints,92170
cqe_eco1,wire_length_um,709185
cqe_fast,bench_nz_per_lane_cycle,0.823
cqe_fast,bench_nz_per_lane_cycle_rows12,0.8567
cqe_fast,bench_nz_per_lane_cycle_short,0.3201
cqe_fast,cell_area_um2,15618.8
cqe_fast,core_area_um2,29794.5
cqe_fast,die_area_um2,41150.6
cqe_fast,excepted_endpoints,1612
cqe_fast,exceptions,17
cqe_fast,hold_slack_ns,0.00975
cqe_fast,max_delays_ns,0.833
cqe_fast,period_ns,0.833
cqe_fast,power_mw,192.79
cqe_fast,setup_slack_ns,0.022566
cqe_fast,synth_cells,77125
cqe_fast,timed_endpoints,92006
cqe_fast,wire_length_um,653909
cqe_fast_eco1,bench_nz_per_lane_cycle,0.823
cqe_fast_eco1,bench_nz_per_lane_cycle_rows12,0.8567
cqe_fast_eco1,bench_nz_per_lane_cycle_short,0.3201
cqe_fast_eco1,cell_area_um2,15652.4
cqe_fast_eco1,core_area_um2,29794.5
cqe_fast_eco1,die_area_um2,41150.6
cqe_fast_eco1,excepted_endpoints,1612
cqe_fast_eco1,exceptions,17
cqe_fast_eco1,hold_slack_ns,0.00975
cqe_fast_eco1,max_delays_ns,0.833
cqe_fast_eco1,period_ns,0.833
cqe_fast_eco1,power_mw,192.884
cqe_fast_eco1,setup_slack_ns,0.021393
cqe_fast_eco1,synth_cells,77971
cqe_fast_eco1,timed_endpoints,92170
cqe_fast_eco1,wire_length_um,658819
