name,figure,value
agnel_channel,bench_lane_mwords_per_s,100
agnel_channel,bench_rotations,32
agnel_channel,bench_upat_lock_words,256
agnel_channel,cell_area_um2,376312
agnel_channel,core_area_um2,993656
agnel_channel,die_area_um2,1.01073e+06
agnel_channel,excepted_endpoints,4678
agnel_channel,exceptions,16
agnel_channel,hold_slack_ns,0.120944
agnel_channel,max_delays_ns,7.5
agnel_channel,period_ns,7.5
agnel_channel,power_mw,10.2505
agnel_channel,setup_slack_ns,0.023786
agnel_channel,synth_cells,19370
agnel_channel,timed_endpoints,15596
agnel_channel,wire_length_um,1.21407e+06
agnel_ed,bench_lane_mwords_per_s,100
agnel_ed,bench_rotations,32
agnel_ed,bench_upat_lock_words,256
agnel_ed,cell_area_um2,542063
agnel_ed,core_area_um2,5.30133e+06
agnel_ed,die_area_um2,5.51098e+06
agnel_ed,excepted_endpoints,3632
agnel_ed,exceptions,16
agnel_ed,hold_slack_ns,0.061597
agnel_ed,max_delays_ns,7.5
agnel_ed,period_ns,7.5
agnel_ed,power_mw,64.0416
agnel_ed,setup_slack_ns,0.81794
agnel_ed,synth_cells,20875
agnel_ed,timed_endpoints,22475
agnel_ed,upat_lock_bound,8192
agnel_ed,wire_length_um,2.49926e+06
