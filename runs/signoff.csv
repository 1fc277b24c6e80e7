name,figure,value
prx-base,bench_header_latency,7
prx-base,bench_payload_cycles,256
prx-base,cell_area_um2,1.09975e+06
prx-base,core_area_um2,3.67105e+06
prx-base,die_area_um2,3.73475e+06
prx-base,excepted_endpoints,1752
prx-base,exceptions,11
prx-base,hold_slack_ns,0.074818
prx-base,max_delays_ns,8
prx-base,period_ns,8.695
prx-base,power_mw,35.2495
prx-base,setup_slack_ns,0
prx-base,synth_cells,40391
prx-base,timed_endpoints,47704
prx-base,wire_length_um,4.35584e+06
