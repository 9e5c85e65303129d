name,figure,value
ctap,bench_drain_beat_rate_pct,100
ctap,bench_stamp_latency_pct,60.2
ctap,cell_area_um2,550963
ctap,core_area_um2,5.76677e+06
ctap,die_area_um2,5.8902e+06
ctap,excepted_endpoints,3290
ctap,exceptions,16
ctap,hold_slack_ns,0.063199
ctap,max_delays_ns,52
ctap,period_ns,12.121
ctap,power_mw,139.259
ctap,setup_slack_ns,0.23975
ctap,synth_cells,34092
ctap,timed_endpoints,46540
ctap,wire_length_um,3.01174e+06
