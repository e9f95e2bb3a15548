name,figure,value
lawsonite_ldpc,bench_check_units,3
lawsonite_ldpc,bench_cycles,43750
lawsonite_ldpc,bench_iteration_cycles,700
lawsonite_ldpc,bench_workload_end_ns,350092
lawsonite_ldpc,bench_workload_start_ns,58454
lawsonite_ldpc,cell_area_um2,35907
lawsonite_ldpc,core_area_um2,5.55607e+06
lawsonite_ldpc,die_area_um2,5.58224e+06
lawsonite_ldpc,die_aspect_ratio,1.60093
lawsonite_ldpc,excepted_endpoints,54
lawsonite_ldpc,exceptions,12
lawsonite_ldpc,hold_slack_ns,0.116243
lawsonite_ldpc,iteration_cycles_over_budget,-80
lawsonite_ldpc,max_delays_ns,3
lawsonite_ldpc,period_ns,6.666
lawsonite_ldpc,power_mw,185.809
lawsonite_ldpc,setup_slack_ns,0.737909
lawsonite_ldpc,synth_cells,1374
lawsonite_ldpc,timed_endpoints,2181
lawsonite_ldpc,wire_length_um,123896
lawsonite_ldpc_6ns,bench_check_units,3
lawsonite_ldpc_6ns,bench_cycles,43750
lawsonite_ldpc_6ns,bench_iteration_cycles,700
lawsonite_ldpc_6ns,bench_workload_end_ns,315114
lawsonite_ldpc_6ns,bench_workload_start_ns,52614
lawsonite_ldpc_6ns,cell_area_um2,35907
lawsonite_ldpc_6ns,core_area_um2,5.55607e+06
lawsonite_ldpc_6ns,die_area_um2,5.58224e+06
lawsonite_ldpc_6ns,die_aspect_ratio,1.60093
lawsonite_ldpc_6ns,excepted_endpoints,54
lawsonite_ldpc_6ns,exceptions,12
lawsonite_ldpc_6ns,hold_slack_ns,0.116243
lawsonite_ldpc_6ns,iteration_cycles_over_budget,-80
lawsonite_ldpc_6ns,max_delays_ns,3
lawsonite_ldpc_6ns,period_ns,6
lawsonite_ldpc_6ns,power_mw,206.431
lawsonite_ldpc_6ns,setup_slack_ns,0.221597
lawsonite_ldpc_6ns,synth_cells,1374
lawsonite_ldpc_6ns,timed_endpoints,2181
lawsonite_ldpc_6ns,wire_length_um,123896
lawsonite_ldpc_eco,bench_check_units,3
lawsonite_ldpc_eco,bench_cycles,43750
lawsonite_ldpc_eco,bench_iteration_cycles,700
lawsonite_ldpc_eco,bench_workload_end_ns,350092
lawsonite_ldpc_eco,bench_workload_start_ns,58454
lawsonite_ldpc_eco,cell_area_um2,31296.6
lawsonite_ldpc_eco,core_area_um2,5.55607e+06
lawsonite_ldpc_eco,die_area_um2,5.58224e+06
lawsonite_ldpc_eco,die_aspect_ratio,1.60093
lawsonite_ldpc_eco,excepted_endpoints,58
lawsonite_ldpc_eco,exceptions,12
lawsonite_ldpc_eco,hold_slack_ns,0.12692
lawsonite_ldpc_eco,iteration_cycles_over_budget,-80
lawsonite_ldpc_eco,max_delays_ns,3
lawsonite_ldpc_eco,period_ns,6.666
lawsonite_ldpc_eco,power_mw,270.483
lawsonite_ldpc_eco,setup_slack_ns,0.901482
lawsonite_ldpc_eco,synth_cells,1343
lawsonite_ldpc_eco,timed_endpoints,2171
lawsonite_ldpc_eco,wire_length_um,109378
ldpc_core,bench_check_units,3
ldpc_core,bench_cycles,43750
ldpc_core,bench_iteration_cycles,700
ldpc_core,bench_workload_end_ns,350092
ldpc_core,bench_workload_start_ns,58454
ldpc_core,cell_area_um2,1.87639e+06
ldpc_core,core_area_um2,5.20551e+06
ldpc_core,die_area_um2,5.25451e+06
ldpc_core,excepted_endpoints,0
ldpc_core,exceptions,4
ldpc_core,hold_slack_ns,0.10832
ldpc_core,period_ns,6.666
ldpc_core,power_mw,184.135
ldpc_core,setup_slack_ns,0.857637
ldpc_core,synth_cells,99006
ldpc_core,timed_endpoints,64022
ldpc_core,wire_length_um,6.55102e+06
ldpc_core_6ns,bench_check_units,3
ldpc_core_6ns,bench_cycles,43750
ldpc_core_6ns,bench_iteration_cycles,700
ldpc_core_6ns,bench_workload_end_ns,315114
ldpc_core_6ns,bench_workload_start_ns,52614
ldpc_core_6ns,cell_area_um2,1.87639e+06
ldpc_core_6ns,core_area_um2,5.20551e+06
ldpc_core_6ns,die_area_um2,5.25451e+06
ldpc_core_6ns,excepted_endpoints,0
ldpc_core_6ns,exceptions,4
ldpc_core_6ns,hold_slack_ns,0.10832
ldpc_core_6ns,period_ns,6
ldpc_core_6ns,power_mw,204.571
ldpc_core_6ns,setup_slack_ns,0.191638
ldpc_core_6ns,synth_cells,99006
ldpc_core_6ns,timed_endpoints,64022
ldpc_core_6ns,wire_length_um,6.55102e+06
