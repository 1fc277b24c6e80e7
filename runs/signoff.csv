name,figure,value
prx-base,bench_header_latency,7
prx-base,bench_out_rate_cycles,282.2
prx-base,bench_payload_cycles,256
prx-base,cell_area_um2,1.31119e+06
prx-base,core_area_um2,3.67105e+06
prx-base,die_area_um2,3.73475e+06
prx-base,excepted_endpoints,1772
prx-base,exceptions,11
prx-base,hold_slack_ns,0.112763
prx-base,max_delays_ns,8
prx-base,period_ns,8.695
prx-base,power_mw,41.8346
prx-base,setup_slack_ns,0
prx-base,synth_cells,52106
prx-base,timed_endpoints,53366
prx-base,wire_length_um,5.10066e+06
prx-base_delayed,bench_header_latency,7
prx-base_delayed,bench_payload_cycles,256
prx-base_delayed,cell_area_um2,1.14742e+06
prx-base_delayed,core_area_um2,3.67105e+06
prx-base_delayed,die_area_um2,3.73475e+06
prx-base_delayed,excepted_endpoints,1772
prx-base_delayed,exceptions,11
prx-base_delayed,hold_slack_ns,0.108452
prx-base_delayed,max_delays_ns,8
prx-base_delayed,period_ns,8.695
prx-base_delayed,power_mw,37.5638
prx-base_delayed,setup_slack_ns,0
prx-base_delayed,synth_cells,43365
prx-base_delayed,timed_endpoints,49174
prx-base_delayed,wire_length_um,4.55502e+06
prx-final,bench_header_latency,7
prx-final,bench_itp_count,8
prx-final,bench_itp_delta_error,0.92
prx-final,bench_out_rate_cycles,282.2
prx-final,bench_payload_cycles,256
prx-final,cell_area_um2,1.32549e+06
prx-final,core_area_um2,3.67105e+06
prx-final,die_area_um2,3.73475e+06
prx-final,excepted_endpoints,2050
prx-final,exceptions,11
prx-final,hold_slack_ns,0.095846
prx-final,max_delays_ns,8
prx-final,period_ns,8.695
prx-final,power_mw,43.7747
prx-final,setup_slack_ns,0
prx-final,synth_cells,54421
prx-final,timed_endpoints,54824
prx-final,wire_length_um,5.13856e+06
prx-final_delayed,bench_header_latency,7
prx-final_delayed,bench_itp_count,8
prx-final_delayed,bench_itp_delta_error,0.92
prx-final_delayed,bench_payload_cycles,256
prx-final_delayed,cell_area_um2,1.19285e+06
prx-final_delayed,core_area_um2,3.67105e+06
prx-final_delayed,die_area_um2,3.73475e+06
prx-final_delayed,excepted_endpoints,2050
prx-final_delayed,exceptions,11
prx-final_delayed,hold_slack_ns,0.104703
prx-final_delayed,max_delays_ns,8
prx-final_delayed,period_ns,8.695
prx-final_delayed,power_mw,39.8504
prx-final_delayed,setup_slack_ns,0
prx-final_delayed,synth_cells,44449
prx-final_delayed,timed_endpoints,50634
prx-final_delayed,wire_length_um,4.66505e+06
