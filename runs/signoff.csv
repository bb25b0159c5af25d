name,figure,value
wattrelos,bench_issue_latency,3
wattrelos,bench_sustained_ipc,1.362
wattrelos,cell_area_um2,10247
wattrelos,core_area_um2,23879.9
wattrelos,die_area_um2,25252.6
wattrelos,excepted_endpoints,0
wattrelos,exceptions,2
wattrelos,hold_slack_ns,0.009568
wattrelos,period_ns,1.25
wattrelos,power_mw,46.8459
wattrelos,setup_slack_ns,0.014046
wattrelos,synth_cells,66881
wattrelos,timed_endpoints,44592
wattrelos,wire_length_um,746602
wattrelos_b,bench_issue_latency,3
wattrelos_b,bench_sustained_ipc,1.362
wattrelos_b,cell_area_um2,10247
wattrelos_b,core_area_um2,23879.9
wattrelos_b,die_area_um2,25252.6
wattrelos_b,excepted_endpoints,0
wattrelos_b,exceptions,2
wattrelos_b,hold_slack_ns,0.009644
wattrelos_b,period_ns,1.2
wattrelos_b,power_mw,48.4131
wattrelos_b,setup_slack_ns,0.01631
wattrelos_b,synth_cells,67896
wattrelos_b,timed_endpoints,66884
wattrelos_b,wire_length_um,746635
