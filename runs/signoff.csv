name,figure,value
psync,bench_p1_decode_cycles,8819
psync,bench_p2_symbol_cycles,6961
psync,bench_req_latency_cycles,10
psync,cell_area_um2,858574
psync,core_area_um2,5.44041e+06
psync,die_area_um2,5.54207e+06
psync,excepted_endpoints,15684
psync,exceptions,12
psync,hold_slack_ns,0.138099
psync,max_delays_ns,9.7
psync,period_ns,9.708
psync,power_mw,16.5317
psync,setup_slack_ns,1.16851
psync,synth_cells,37828
psync,timed_endpoints,48714
psync,wire_length_um,2.57721e+06
psync-eco1,bench_p1_decode_cycles,8819
psync-eco1,bench_p2_symbol_cycles,6961
psync-eco1,bench_req_latency_cycles,10
psync-eco1,cell_area_um2,821666
psync-eco1,core_area_um2,5.44041e+06
psync-eco1,die_area_um2,5.54207e+06
psync-eco1,excepted_endpoints,10442
psync-eco1,exceptions,12
psync-eco1,hold_slack_ns,0.118663
psync-eco1,max_delays_ns,9.7
psync-eco1,period_ns,9.708
psync-eco1,power_mw,43.9778
psync-eco1,setup_slack_ns,1.14322
psync-eco1,synth_cells,42751
psync-eco1,timed_endpoints,48048
psync-eco1,wire_length_um,2.76643e+06
psync-eco2,bench_p1_decode_cycles,8819
psync-eco2,bench_p2_symbol_cycles,6961
psync-eco2,bench_req_latency_cycles,10
psync-eco2,cell_area_um2,821698
psync-eco2,core_area_um2,5.44041e+06
psync-eco2,die_area_um2,5.54207e+06
psync-eco2,excepted_endpoints,10442
psync-eco2,exceptions,12
psync-eco2,hold_slack_ns,0.118663
psync-eco2,max_delays_ns,9.7
psync-eco2,period_ns,9.708
psync-eco2,power_mw,43.9777
psync-eco2,setup_slack_ns,1.14322
psync-eco2,synth_cells,42805
psync-eco2,timed_endpoints,48048
psync-eco2,wire_length_um,2.76657e+06
psync-metal,bench_p1_decode_cycles,8819
psync-metal,bench_p2_symbol_cycles,6961
psync-metal,bench_req_latency_cycles,10
psync-metal,cell_area_um2,859614
psync-metal,core_area_um2,5.44041e+06
psync-metal,die_area_um2,5.54207e+06
psync-metal,excepted_endpoints,15684
psync-metal,exceptions,12
psync-metal,hold_slack_ns,0.130435
psync-metal,max_delays_ns,9.7
psync-metal,period_ns,9.708
psync-metal,power_mw,16.7743
psync-metal,setup_slack_ns,1.22121
psync-metal,synth_cells,37828
psync-metal,timed_endpoints,48687
psync-metal,wire_length_um,2.72597e+06
