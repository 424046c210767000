name,figure,value
merge_engine,bench_request_grant_cycles,21
merge_engine,bench_slot_cycles,8
merge_engine,cell_area_um2,13897.7
merge_engine,core_area_um2,22509
merge_engine,die_area_um2,23175.2
merge_engine,excepted_endpoints,0
merge_engine,exceptions,2
merge_engine,hold_slack_ns,0.011907
merge_engine,period_ns,0.851
merge_engine,power_mw,6.88315
merge_engine,setup_slack_ns,0.024103
merge_engine,synth_cells,87358
merge_engine,timed_endpoints,33438
merge_engine,wire_length_um,763831
xbar_sched,bench_request_grant_cycles,21
xbar_sched,bench_slot_cycles,8
xbar_sched,cell_area_um2,15480.4
xbar_sched,core_area_um2,80919.3
xbar_sched,die_area_um2,83397.4
xbar_sched,excepted_endpoints,693
xbar_sched,exceptions,27
xbar_sched,hold_slack_ns,0.00981
xbar_sched,max_delays_ns,2.851
xbar_sched,period_ns,0.851
xbar_sched,power_mw,51.5393
xbar_sched,setup_slack_ns,0.031258
xbar_sched,synth_cells,89758
xbar_sched,timed_endpoints,42206
xbar_sched,wire_length_um,1.39172e+06
xbar_sched-eco,bench_request_grant_cycles,21
xbar_sched-eco,bench_slot_cycles,8
xbar_sched-eco,cell_area_um2,15483.6
xbar_sched-eco,core_area_um2,80919.3
xbar_sched-eco,die_area_um2,83397.4
xbar_sched-eco,eco_cells_added_or_resized,25
xbar_sched-eco,eco_moved_share,0
xbar_sched-eco,excepted_endpoints,693
xbar_sched-eco,exceptions,27
xbar_sched-eco,hold_slack_ns,0.00981
xbar_sched-eco,max_delays_ns,2.851
xbar_sched-eco,period_ns,0.851
xbar_sched-eco,power_mw,51.5389
xbar_sched-eco,setup_slack_ns,0.031258
xbar_sched-eco,synth_cells,90139
xbar_sched-eco,timed_endpoints,42228
xbar_sched-eco,wire_length_um,1.39282e+06
