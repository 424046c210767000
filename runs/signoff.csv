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
merge_engine,power_mw,6.92417
merge_engine,setup_slack_ns,0.024103
merge_engine,synth_cells,87358
merge_engine,timed_endpoints,33438
merge_engine,wire_length_um,763831
xbar_sched,bench_request_grant_cycles,21
xbar_sched,bench_slot_cycles,8
xbar_sched,cell_area_um2,15552.4
xbar_sched,core_area_um2,80919.3
xbar_sched,die_area_um2,83397.4
xbar_sched,excepted_endpoints,601
xbar_sched,exceptions,27
xbar_sched,hold_slack_ns,0.010067
xbar_sched,max_delays_ns,2.851
xbar_sched,period_ns,0.851
xbar_sched,power_mw,51.141
xbar_sched,setup_slack_ns,0.023351
xbar_sched,synth_cells,89951
xbar_sched,timed_endpoints,42178
xbar_sched,wire_length_um,1.41852e+06
xbar_sched-eco,bench_request_grant_cycles,21
xbar_sched-eco,bench_slot_cycles,8
xbar_sched-eco,cell_area_um2,15555.6
xbar_sched-eco,core_area_um2,80919.3
xbar_sched-eco,die_area_um2,83397.4
xbar_sched-eco,eco_cells_added_or_resized,25
xbar_sched-eco,eco_moved_share,0
xbar_sched-eco,excepted_endpoints,601
xbar_sched-eco,exceptions,27
xbar_sched-eco,hold_slack_ns,0.007239
xbar_sched-eco,max_delays_ns,2.851
xbar_sched-eco,period_ns,0.851
xbar_sched-eco,power_mw,51.1417
xbar_sched-eco,setup_slack_ns,0.023352
xbar_sched-eco,synth_cells,89426
xbar_sched-eco,timed_endpoints,42200
xbar_sched-eco,wire_length_um,1.41926e+06
