name,figure,value
oolong_qp,bench_add_iteration_cycles,5169
oolong_qp,bench_rotation_cycles,38
oolong_qp,cell_area_um2,1.29489e+06
oolong_qp,core_area_um2,4.51483e+06
oolong_qp,die_area_um2,4.68578e+06
oolong_qp,excepted_endpoints,4812
oolong_qp,exceptions,8
oolong_qp,hold_slack_ns,0.050267
oolong_qp,max_delays_ns,35
oolong_qp,period_ns,8.695
oolong_qp,power_mw,86.8642
oolong_qp,setup_slack_ns,0.049349
oolong_qp,synth_cells,131052
oolong_qp,timed_endpoints,35674
oolong_qp,wire_length_um,7.15869e+06
oolong_qp_eco,bench_add_iteration_cycles,5169
oolong_qp_eco,bench_rotation_cycles,38
oolong_qp_eco,cell_area_um2,1.29604e+06
oolong_qp_eco,core_area_um2,4.51483e+06
oolong_qp_eco,die_area_um2,4.68578e+06
oolong_qp_eco,eco_touched_pct,0.188791
oolong_qp_eco,excepted_endpoints,4812
oolong_qp_eco,exceptions,8
oolong_qp_eco,hold_slack_ns,0.050424
oolong_qp_eco,max_delays_ns,35
oolong_qp_eco,period_ns,8.695
oolong_qp_eco,power_mw,86.9207
oolong_qp_eco,setup_slack_ns,0.077478
oolong_qp_eco,synth_cells,131052
oolong_qp_eco,timed_endpoints,35674
oolong_qp_eco,wire_length_um,7.28211e+06
