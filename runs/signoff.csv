name,figure,value
ctap,bench_drain_beat_rate_pct,100
ctap,bench_stamp_latency_pct,60.2
ctap,cell_area_um2,543132
ctap,core_area_um2,5.76677e+06
ctap,die_area_um2,5.8902e+06
ctap,excepted_endpoints,3128
ctap,exceptions,16
ctap,hold_slack_ns,0.049041
ctap,max_delays_ns,52
ctap,period_ns,12.121
ctap,power_mw,138.767
ctap,setup_slack_ns,0.144619
ctap,synth_cells,34092
ctap,timed_endpoints,46459
ctap,wire_length_um,3.0158e+06
