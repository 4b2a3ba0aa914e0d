name,figure,value
timpani,bench_latency_cycles,102
timpani,bench_pixel_cycles,8
timpani,cell_area_um2,736391
timpani,core_area_um2,3.48272e+06
timpani,die_area_um2,6.72128e+06
timpani,excepted_endpoints,773
timpani,exceptions,18
timpani,hold_slack_ns,0.041483
timpani,max_delays_ns,10
timpani,multicycles,1
timpani,period_ns,10
timpani,power_mw,46.7557
timpani,setup_slack_ns,0.373495
timpani,synth_cells,33075
timpani,timed_endpoints,37609
timpani,wire_length_um,2.9025e+06
timpani-a1,bench_latency_cycles,102
timpani-a1,bench_pixel_cycles,8
timpani-a1,cell_area_um2,736391
timpani-a1,core_area_um2,3.48272e+06
timpani-a1,die_area_um2,6.72128e+06
timpani-a1,excepted_endpoints,773
timpani-a1,exceptions,18
timpani-a1,hold_slack_ns,0.040911
timpani-a1,max_delays_ns,10
timpani-a1,multicycles,1
timpani-a1,period_ns,10
timpani-a1,power_mw,46.7265
timpani-a1,setup_slack_ns,0.373495
timpani-a1,synth_cells,33027
timpani-a1,timed_endpoints,37613
timpani-a1,wire_length_um,2.91566e+06
timpani-a2,bench_latency_cycles,102
timpani-a2,bench_pixel_cycles,8
timpani-a2,cell_area_um2,736391
timpani-a2,core_area_um2,3.48272e+06
timpani-a2,die_area_um2,6.72128e+06
timpani-a2,excepted_endpoints,773
timpani-a2,exceptions,18
timpani-a2,hold_slack_ns,0.040911
timpani-a2,max_delays_ns,10
timpani-a2,multicycles,1
timpani-a2,period_ns,10
timpani-a2,power_mw,46.7392
timpani-a2,setup_slack_ns,0.373364
timpani-a2,synth_cells,33128
timpani-a2,timed_endpoints,37633
timpani-a2,wire_length_um,2.92726e+06
timpani_110,bench_latency_cycles,109
timpani_110,bench_pixel_cycles,9
timpani_110,cell_area_um2,736391
timpani_110,core_area_um2,3.48272e+06
timpani_110,die_area_um2,6.72128e+06
timpani_110,excepted_endpoints,773
timpani_110,exceptions,18
timpani_110,hold_slack_ns,0.040911
timpani_110,max_delays_ns,9.09
timpani_110,multicycles,1
timpani_110,period_ns,9.09
timpani_110,power_mw,50.3219
timpani_110,setup_slack_ns,0.304194
timpani_110,synth_cells,33128
timpani_110,timed_endpoints,37633
timpani_110,wire_length_um,2.92726e+06
timpani_b0,bench_latency_cycles,102
timpani_b0,bench_pixel_cycles,8
timpani_b0,cell_area_um2,727487
timpani_b0,core_area_um2,3.48272e+06
timpani_b0,die_area_um2,6.72128e+06
timpani_b0,excepted_endpoints,813
timpani_b0,exceptions,18
timpani_b0,hold_slack_ns,0.051106
timpani_b0,max_delays_ns,10
timpani_b0,multicycles,1
timpani_b0,period_ns,10
timpani_b0,power_mw,34.4365
timpani_b0,setup_slack_ns,0.423821
timpani_b0,synth_cells,31049
timpani_b0,timed_endpoints,37876
timpani_b0,wire_length_um,2.88056e+06
timpani_b1,bench_latency_cycles,102
timpani_b1,bench_pixel_cycles,8
timpani_b1,cell_area_um2,727487
timpani_b1,core_area_um2,3.48272e+06
timpani_b1,die_area_um2,6.72128e+06
timpani_b1,excepted_endpoints,813
timpani_b1,exceptions,18
timpani_b1,hold_slack_ns,0.051979
timpani_b1,max_delays_ns,10
timpani_b1,multicycles,1
timpani_b1,period_ns,10
timpani_b1,power_mw,34.4428
timpani_b1,setup_slack_ns,0.423681
timpani_b1,synth_cells,30828
timpani_b1,timed_endpoints,55573
timpani_b1,wire_length_um,2.8987e+06
