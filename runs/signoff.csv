name,figure,value
agnel_channel,bench_lane_mwords_per_s,100
agnel_channel,bench_rotations,32
agnel_channel,bench_upat_lock_words,256
agnel_channel,cell_area_um2,375180
agnel_channel,core_area_um2,993656
agnel_channel,die_area_um2,1.01073e+06
agnel_channel,excepted_endpoints,4678
agnel_channel,exceptions,16
agnel_channel,hold_slack_ns,0.126508
agnel_channel,max_delays_ns,7.5
agnel_channel,period_ns,7.5
agnel_channel,power_mw,10.1085
agnel_channel,setup_slack_ns,0.150966
agnel_channel,synth_cells,19376
agnel_channel,timed_endpoints,15586
agnel_channel,wire_length_um,1.23416e+06
agnel_channel-polarity,bench_lane_mwords_per_s,100
agnel_channel-polarity,bench_rotations,32
agnel_channel-polarity,bench_upat_lock_words,256
agnel_channel-polarity,cell_area_um2,375898
agnel_channel-polarity,core_area_um2,993656
agnel_channel-polarity,die_area_um2,1.01073e+06
agnel_channel-polarity,excepted_endpoints,4682
agnel_channel-polarity,exceptions,16
agnel_channel-polarity,hold_slack_ns,0.022049
agnel_channel-polarity,max_delays_ns,7.5
agnel_channel-polarity,period_ns,7.5
agnel_channel-polarity,power_mw,10.139
agnel_channel-polarity,setup_slack_ns,0.150933
agnel_channel-polarity,synth_cells,19359
agnel_channel-polarity,timed_endpoints,15598
agnel_channel-polarity,wire_length_um,1.24061e+06
agnel_ed,bench_lane_mwords_per_s,100
agnel_ed,bench_rotations,32
agnel_ed,bench_upat_lock_words,256
agnel_ed,cell_area_um2,538715
agnel_ed,core_area_um2,5.30133e+06
agnel_ed,die_area_um2,5.51098e+06
agnel_ed,excepted_endpoints,3618
agnel_ed,exceptions,16
agnel_ed,hold_slack_ns,0.085675
agnel_ed,max_delays_ns,7.5
agnel_ed,period_ns,7.5
agnel_ed,power_mw,63.4079
agnel_ed,setup_slack_ns,0.688588
agnel_ed,synth_cells,20771
agnel_ed,timed_endpoints,22440
agnel_ed,upat_lock_bound,8192
agnel_ed,wire_length_um,2.46227e+06
agnel_ed-polarity,bench_lane_mwords_per_s,100
agnel_ed-polarity,bench_rotations,32
agnel_ed-polarity,bench_upat_lock_words,256
agnel_ed-polarity,cell_area_um2,539378
agnel_ed-polarity,core_area_um2,5.30133e+06
agnel_ed-polarity,die_area_um2,5.51098e+06
agnel_ed-polarity,excepted_endpoints,3626
agnel_ed-polarity,exceptions,16
agnel_ed-polarity,hold_slack_ns,0.085868
agnel_ed-polarity,max_delays_ns,7.5
agnel_ed-polarity,period_ns,7.5
agnel_ed-polarity,power_mw,63.537
agnel_ed-polarity,setup_slack_ns,0.68537
agnel_ed-polarity,synth_cells,20779
agnel_ed-polarity,timed_endpoints,22472
agnel_ed-polarity,upat_lock_bound,8192
agnel_ed-polarity,wire_length_um,2.47238e+06
