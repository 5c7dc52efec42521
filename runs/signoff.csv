name,figure,value
goral_chip,bench_cbr_latency_cycles,46
goral_chip,bench_cycles,33145
goral_chip,bench_egress_cells_per_us,3.7029
goral_chip,bench_ingress_cells_per_us,3.7029
goral_chip,cell_area_um2,619995
goral_chip,core_area_um2,5.71057e+06
goral_chip,die_area_um2,9.61e+06
goral_chip,excepted_endpoints,494
goral_chip,exceptions,16
goral_chip,hold_slack_ns,0.080466
goral_chip,max_delays_ns,9.645
goral_chip,multicycles,3
goral_chip,period_ns,9.645
goral_chip,setup_slack_ns,0.126466
goral_chip,synth_cells,17567
goral_chip,timed_endpoints,24045
goral_chip,wire_length_um,2.52845e+06
goral_qe,bench_cbr_latency_cycles,46
goral_qe,bench_cycles,33145
goral_qe,bench_egress_cells_per_us,3.7029
goral_qe,bench_ingress_cells_per_us,3.7029
goral_qe,cell_area_um2,276066
goral_qe,core_area_um2,861185
goral_qe,die_area_um2,880000
goral_qe,excepted_endpoints,0
goral_qe,exceptions,3
goral_qe,hold_slack_ns,0.122424
goral_qe,period_ns,9.645
goral_qe,power_mw,18.646
goral_qe,setup_slack_ns,0.227407
goral_qe,synth_cells,14534
goral_qe,timed_endpoints,15263
goral_qe,wire_length_um,953306
