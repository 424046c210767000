name,figure,value
merge_engine,bench_request_grant_cycles,21
merge_engine,bench_slot_cycles,8
merge_engine,cell_area_um2,13949.1
merge_engine,core_area_um2,22509
merge_engine,die_area_um2,23175.2
merge_engine,excepted_endpoints,0
merge_engine,exceptions,2
merge_engine,hold_slack_ns,0.011914
merge_engine,period_ns,0.851
merge_engine,power_mw,7.13464
merge_engine,setup_slack_ns,0.024128
merge_engine,synth_cells,87358
merge_engine,timed_endpoints,33438
merge_engine,wire_length_um,768572
xbar_sched,bench_request_grant_cycles,21
xbar_sched,bench_slot_cycles,8
xbar_sched,cell_area_um2,15572.9
xbar_sched,core_area_um2,80919.3
xbar_sched,die_area_um2,83397.4
xbar_sched,excepted_endpoints,601
xbar_sched,exceptions,27
xbar_sched,hold_slack_ns,0.009837
xbar_sched,max_delays_ns,2.851
xbar_sched,period_ns,0.851
xbar_sched,power_mw,51.4119
xbar_sched,setup_slack_ns,0.031947
xbar_sched,synth_cells,89951
xbar_sched,timed_endpoints,42178
xbar_sched,wire_length_um,1.4799e+06
