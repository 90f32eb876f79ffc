name,figure,value
uppingham,bench_frame_cycles,9216
uppingham,bench_frame_pixels,9216
uppingham,cell_area_um2,9617.86
uppingham,core_area_um2,25956.1
uppingham,die_area_um2,26656.8
uppingham,excepted_endpoints,526
uppingham,exceptions,26
uppingham,frame_cycles_per_pixel,1
uppingham,hold_slack_ns,-0.088489
uppingham,max_delays_ns,10.909
uppingham,period_ns,0.909
uppingham,power_mw,57.3084
uppingham,setup_slack_ns,0.017858
uppingham,synth_cells,57525
uppingham,timed_endpoints,65729
uppingham,wire_length_um,317070
