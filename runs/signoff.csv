name,figure,value
bareilly_ceq,bench_burst_end_ns,1.57258e+06
bareilly_ceq,bench_burst_start_ns,1.50089e+06
bareilly_ceq,bench_ir_cycles,8600
bareilly_ceq,bench_latency_cycles,48
bareilly_ceq,bench_latency_spread_cycles,0
bareilly_ceq,bench_symbol_cycles,11234
bareilly_ceq,cell_area_um2,1.19151e+06
bareilly_ceq,core_area_um2,3.62365e+06
bareilly_ceq,die_area_um2,3.70907e+06
bareilly_ceq,excepted_endpoints,4069
bareilly_ceq,exceptions,30
bareilly_ceq,hold_slack_ns,0.04654
bareilly_ceq,max_delays_ns,34.999
bareilly_ceq,period_ns,8.333
bareilly_ceq,power_mw,89.6787
bareilly_ceq,setup_slack_ns,0.218912
bareilly_ceq,synth_cells,65438
bareilly_ceq,timed_endpoints,71306
bareilly_ceq,wire_length_um,4.02809e+06
bareilly_ceq_eco1,bench_burst_end_ns,1.57302e+06
bareilly_ceq_eco1,bench_burst_start_ns,1.50089e+06
bareilly_ceq_eco1,bench_ir_cycles,8600
bareilly_ceq_eco1,bench_latency_cycles,48
bareilly_ceq_eco1,bench_latency_spread_cycles,0
bareilly_ceq_eco1,bench_symbol_cycles,11234
bareilly_ceq_eco1,cell_area_um2,1.20208e+06
bareilly_ceq_eco1,core_area_um2,3.62365e+06
bareilly_ceq_eco1,die_area_um2,3.70907e+06
bareilly_ceq_eco1,excepted_endpoints,4014
bareilly_ceq_eco1,exceptions,32
bareilly_ceq_eco1,hold_slack_ns,0.051378
bareilly_ceq_eco1,max_delays_ns,34.999
bareilly_ceq_eco1,period_ns,8.333
bareilly_ceq_eco1,power_mw,91.0375
bareilly_ceq_eco1,setup_slack_ns,0.23838
bareilly_ceq_eco1,synth_cells,64268
bareilly_ceq_eco1,timed_endpoints,53288
bareilly_ceq_eco1,wire_length_um,4.37613e+06
