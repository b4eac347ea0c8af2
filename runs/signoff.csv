name,figure,value
cqe,bench_nz_per_lane_cycle,0.8426
cqe,bench_nz_per_lane_cycle_short,0.3232
cqe,cell_area_um2,15266.1
cqe,core_area_um2,29794.5
cqe,die_area_um2,41150.6
cqe,excepted_endpoints,1612
cqe,exceptions,17
cqe,hold_slack_ns,0.009795
cqe,max_delays_ns,0.909
cqe,period_ns,0.952
cqe,power_mw,176.82
cqe,setup_slack_ns,0.046313
cqe,synth_cells,74950
cqe,timed_endpoints,89210
cqe,wire_length_um,663244
