name,figure,value
dolerite_dpd,bench_cycles,120233
dolerite_dpd,bench_forward_samples_per_cycle,1
dolerite_dpd,bench_iteration_cycles,56133
dolerite_dpd,bench_latency_cycles,14
dolerite_dpd,cell_area_um2,14546.9
dolerite_dpd,core_area_um2,54856.8
dolerite_dpd,die_area_um2,57326.1
dolerite_dpd,excepted_endpoints,1700
dolerite_dpd,exceptions,20
dolerite_dpd,hold_slack_ns,0.012345
dolerite_dpd,max_delays_ns,10.9042
dolerite_dpd,period_ns,0.904224
dolerite_dpd,power_mw,104.14
dolerite_dpd,setup_slack_ns,0.019335
dolerite_dpd,synth_cells,90702
dolerite_dpd,timed_endpoints,59872
dolerite_dpd,wire_length_um,720898
dolerite_dpd_eco1,bench_cycles,120233
dolerite_dpd_eco1,bench_forward_samples_per_cycle,1
dolerite_dpd_eco1,bench_iteration_cycles,56133
dolerite_dpd_eco1,bench_latency_cycles,14
dolerite_dpd_eco1,cell_area_um2,14548.7
dolerite_dpd_eco1,core_area_um2,54856.8
dolerite_dpd_eco1,die_area_um2,57326.1
dolerite_dpd_eco1,excepted_endpoints,1700
dolerite_dpd_eco1,exceptions,20
dolerite_dpd_eco1,hold_slack_ns,0.012345
dolerite_dpd_eco1,max_delays_ns,10.9042
dolerite_dpd_eco1,period_ns,0.904224
dolerite_dpd_eco1,power_mw,104.143
dolerite_dpd_eco1,setup_slack_ns,0.019163
dolerite_dpd_eco1,synth_cells,90237
dolerite_dpd_eco1,timed_endpoints,59874
dolerite_dpd_eco1,wire_length_um,721455
dolerite_dpd_eco2,bench_cycles,120233
dolerite_dpd_eco2,bench_forward_samples_per_cycle,1
dolerite_dpd_eco2,bench_iteration_cycles,56133
dolerite_dpd_eco2,bench_latency_cycles,14
dolerite_dpd_eco2,cell_area_um2,14870.2
dolerite_dpd_eco2,core_area_um2,54856.8
dolerite_dpd_eco2,die_area_um2,57326.1
dolerite_dpd_eco2,excepted_endpoints,1724
dolerite_dpd_eco2,exceptions,20
dolerite_dpd_eco2,hold_slack_ns,0.013382
dolerite_dpd_eco2,max_delays_ns,10.9042
dolerite_dpd_eco2,period_ns,0.904224
dolerite_dpd_eco2,power_mw,104.963
dolerite_dpd_eco2,setup_slack_ns,0.013082
dolerite_dpd_eco2,synth_cells,89699
dolerite_dpd_eco2,timed_endpoints,60118
dolerite_dpd_eco2,wire_length_um,736526
dolerite_dpd_v2,bench_cycles,120233
dolerite_dpd_v2,bench_forward_samples_per_cycle,1
dolerite_dpd_v2,bench_iteration_cycles,56133
dolerite_dpd_v2,bench_latency_cycles,14
dolerite_dpd_v2,cell_area_um2,14870.2
dolerite_dpd_v2,core_area_um2,54856.8
dolerite_dpd_v2,die_area_um2,57326.1
dolerite_dpd_v2,excepted_endpoints,1696
dolerite_dpd_v2,exceptions,20
dolerite_dpd_v2,hold_slack_ns,0.013382
dolerite_dpd_v2,max_delays_ns,10.9042
dolerite_dpd_v2,period_ns,0.904224
dolerite_dpd_v2,power_mw,104.962
dolerite_dpd_v2,setup_slack_ns,0.013082
dolerite_dpd_v2,synth_cells,90237
dolerite_dpd_v2,timed_endpoints,60116
dolerite_dpd_v2,wire_length_um,736044
dolerite_dpd_v3,bench_cycles,126228
dolerite_dpd_v3,bench_forward_samples_per_cycle,1
dolerite_dpd_v3,bench_iteration_cycles,58244
dolerite_dpd_v3,bench_latency_cycles,14
dolerite_dpd_v3,cell_area_um2,12621.8
dolerite_dpd_v3,core_area_um2,51367.9
dolerite_dpd_v3,die_area_um2,53758.6
dolerite_dpd_v3,excepted_endpoints,1728
dolerite_dpd_v3,exceptions,20
dolerite_dpd_v3,hold_slack_ns,0.005824
dolerite_dpd_v3,max_delays_ns,10.9042
dolerite_dpd_v3,period_ns,0.904224
dolerite_dpd_v3,power_mw,104.368
dolerite_dpd_v3,setup_slack_ns,0.025465
dolerite_dpd_v3,synth_cells,76614
dolerite_dpd_v3,timed_endpoints,52764
dolerite_dpd_v3,wire_length_um,655349
dolerite_dpd_v31,bench_cycles,126228
dolerite_dpd_v31,bench_forward_samples_per_cycle,1
dolerite_dpd_v31,bench_iteration_cycles,58244
dolerite_dpd_v31,bench_latency_cycles,14
dolerite_dpd_v31,cell_area_um2,12656.9
dolerite_dpd_v31,core_area_um2,51367.9
dolerite_dpd_v31,die_area_um2,53758.6
dolerite_dpd_v31,excepted_endpoints,1736
dolerite_dpd_v31,exceptions,20
dolerite_dpd_v31,hold_slack_ns,0.009774
dolerite_dpd_v31,max_delays_ns,10.9042
dolerite_dpd_v31,period_ns,0.904224
dolerite_dpd_v31,power_mw,104.212
dolerite_dpd_v31,setup_slack_ns,0.025099
dolerite_dpd_v31,synth_cells,77507
dolerite_dpd_v31,timed_endpoints,52786
dolerite_dpd_v31,wire_length_um,664930
