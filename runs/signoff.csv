name,figure,value
uppingham,bench_frame_cycles,9216
uppingham,bench_frame_pixels,9216
uppingham,cell_area_um2,9317.96
uppingham,core_area_um2,25704.4
uppingham,die_area_um2,26401.7
uppingham,excepted_endpoints,810
uppingham,exceptions,26
uppingham,frame_cycles_per_pixel,1
uppingham,hold_slack_ns,0.005706
uppingham,max_delays_ns,10.909
uppingham,period_ns,0.909
uppingham,power_mw,56.9863
uppingham,setup_slack_ns,0.007601
uppingham,synth_cells,57534
uppingham,timed_endpoints,65862
uppingham,wire_length_um,305295
uppingham_b,bench_frame_cycles,9216
uppingham_b,bench_frame_pixels,9216
uppingham_b,cell_area_um2,9317.96
uppingham_b,core_area_um2,25704.4
uppingham_b,die_area_um2,26401.7
uppingham_b,excepted_endpoints,810
uppingham_b,exceptions,26
uppingham_b,frame_cycles_per_pixel,1
uppingham_b,hold_slack_ns,0.005704
uppingham_b,max_delays_ns,10.909
uppingham_b,period_ns,0.909
uppingham_b,power_mw,56.989
uppingham_b,setup_slack_ns,0.007601
uppingham_b,synth_cells,57558
uppingham_b,timed_endpoints,65865
uppingham_b,wire_length_um,305867
uppingham_s,bench_frame_cycles,9216
uppingham_s,bench_frame_pixels,9216
uppingham_s,cell_area_um2,9503.78
uppingham_s,core_area_um2,25704.4
uppingham_s,die_area_um2,26401.7
uppingham_s,excepted_endpoints,810
uppingham_s,exceptions,26
uppingham_s,frame_cycles_per_pixel,1
uppingham_s,hold_slack_ns,0.006052
uppingham_s,max_delays_ns,10.833
uppingham_s,period_ns,0.833
uppingham_s,power_mw,62.1953
uppingham_s,setup_slack_ns,0.004982
uppingham_s,synth_cells,57580
uppingham_s,timed_endpoints,65982
uppingham_s,wire_length_um,306579
