name,figure,value
bareilly_ceq,bench_burst_end_ns,1.57302e+06
bareilly_ceq,bench_burst_start_ns,1.50089e+06
bareilly_ceq,bench_ir_cycles,8600
bareilly_ceq,bench_latency_cycles,48
bareilly_ceq,bench_latency_spread_cycles,0
bareilly_ceq,bench_symbol_cycles,11234
bareilly_ceq,cell_area_um2,1.20206e+06
bareilly_ceq,core_area_um2,3.62365e+06
bareilly_ceq,die_area_um2,3.70907e+06
bareilly_ceq,excepted_endpoints,4011
bareilly_ceq,exceptions,32
bareilly_ceq,hold_slack_ns,0.051413
bareilly_ceq,max_delays_ns,34.999
bareilly_ceq,period_ns,8.333
bareilly_ceq,power_mw,91.0367
bareilly_ceq,setup_slack_ns,0.237396
bareilly_ceq,synth_cells,63831
bareilly_ceq,timed_endpoints,53288
bareilly_ceq,wire_length_um,4.37541e+06
