name,figure,value
amq_port,bench_cycles,44050
amq_port,bench_doorbell_latency_ns,27.4
amq_port,bench_ingest_gbps,460.8
amq_port,bench_line_gbps,200
amq_port,cell_area_um2,3306.23
amq_port,core_area_um2,4925.01
amq_port,die_area_um2,5240.4
amq_port,excepted_endpoints,830
amq_port,exceptions,22
amq_port,hold_slack_ns,0.006228
amq_port,max_delays_ns,16.231
amq_port,period_ns,1.111
amq_port,power_mw,1.47448
amq_port,setup_slack_ns,0.187796
amq_port,synth_cells,13459
amq_port,timed_endpoints,23304
amq_port,wire_length_um,121451
arras_amq,bench_cycles,44050
arras_amq,bench_doorbell_latency_ns,27.4
arras_amq,bench_ingest_gbps,460.8
arras_amq,bench_line_gbps,200
arras_amq,cell_area_um2,10216
arras_amq,core_area_um2,62670
arras_amq,die_area_um2,63265.5
arras_amq,excepted_endpoints,15608
arras_amq,exceptions,19
arras_amq,hold_slack_ns,0.005028
arras_amq,max_delays_ns,16.231
arras_amq,period_ns,1.111
arras_amq,power_mw,107.012
arras_amq,setup_slack_ns,0.090528
arras_amq,synth_cells,40022
arras_amq,timed_endpoints,51903
arras_amq,wire_length_um,1.02547e+06
arras_amq-eco1,bench_cycles,44050
arras_amq-eco1,bench_doorbell_latency_ns,27.4
arras_amq-eco1,bench_ingest_gbps,460.8
arras_amq-eco1,bench_line_gbps,200
arras_amq-eco1,cell_area_um2,10229.4
arras_amq-eco1,core_area_um2,62670
arras_amq-eco1,die_area_um2,63265.5
arras_amq-eco1,excepted_endpoints,15608
arras_amq-eco1,exceptions,19
arras_amq-eco1,hold_slack_ns,0.005028
arras_amq-eco1,max_delays_ns,16.231
arras_amq-eco1,period_ns,1.111
arras_amq-eco1,power_mw,107.031
arras_amq-eco1,setup_slack_ns,0.040952
arras_amq-eco1,synth_cells,41588
arras_amq-eco1,timed_endpoints,51903
arras_amq-eco1,wire_length_um,1.04581e+06
arras_amq-eco2,bench_cycles,44050
arras_amq-eco2,bench_doorbell_latency_ns,27.4
arras_amq-eco2,bench_ingest_gbps,460.8
arras_amq-eco2,bench_line_gbps,200
arras_amq-eco2,cell_area_um2,10272.3
arras_amq-eco2,core_area_um2,62670
arras_amq-eco2,die_area_um2,63265.5
arras_amq-eco2,excepted_endpoints,15672
arras_amq-eco2,exceptions,19
arras_amq-eco2,hold_slack_ns,0.001616
arras_amq-eco2,max_delays_ns,16.231
arras_amq-eco2,period_ns,1.111
arras_amq-eco2,power_mw,107.151
arras_amq-eco2,setup_slack_ns,0.034711
arras_amq-eco2,synth_cells,40645
arras_amq-eco2,timed_endpoints,52095
arras_amq-eco2,wire_length_um,1.07601e+06
