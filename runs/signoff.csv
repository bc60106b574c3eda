name,figure,value
iqe_channel,bench_frame_cycles,1855
iqe_channel,bench_frame_interval,2
iqe_channel,bench_multipliers,4
iqe_channel,bench_peak_end_ns,1.25225e+06
iqe_channel,bench_peak_start_ns,72771
iqe_channel,cell_area_um2,261771
iqe_channel,core_area_um2,993870
iqe_channel,die_area_um2,1.01093e+06
iqe_channel,excepted_endpoints,3664
iqe_channel,exceptions,10
iqe_channel,hold_slack_ns,0.098537
iqe_channel,max_delays_ns,16.2727
iqe_channel,period_ns,7.2727
iqe_channel,power_mw,17.5358
iqe_channel,setup_slack_ns,0.467662
iqe_channel,synth_cells,13881
iqe_channel,timed_endpoints,11637
iqe_channel,wire_length_um,1.10918e+06
iqe_channel_160,bench_frame_cycles,1856
iqe_channel_160,bench_frame_interval,2
iqe_channel_160,bench_multipliers,4
iqe_channel_160,bench_peak_end_ns,1.06677e+06
iqe_channel_160,bench_peak_start_ns,70838
iqe_channel_160,cell_area_um2,260786
iqe_channel_160,core_area_um2,993870
iqe_channel_160,die_area_um2,1.01093e+06
iqe_channel_160,excepted_endpoints,3664
iqe_channel_160,exceptions,10
iqe_channel_160,hold_slack_ns,0.091812
iqe_channel_160,max_delays_ns,15.25
iqe_channel_160,period_ns,6.25
iqe_channel_160,power_mw,17.3868
iqe_channel_160,setup_slack_ns,0.421575
iqe_channel_160,synth_cells,14136
iqe_channel_160,timed_endpoints,11637
iqe_channel_160,wire_length_um,1.08517e+06
sorgue_iqe,bench_frame_cycles,1855
sorgue_iqe,bench_frame_interval,2
sorgue_iqe,bench_multipliers,4
sorgue_iqe,bench_peak_end_ns,1.25225e+06
sorgue_iqe,bench_peak_start_ns,72771
sorgue_iqe,cell_area_um2,403802
sorgue_iqe,core_area_um2,7.31087e+06
sorgue_iqe,die_area_um2,7.3156e+06
sorgue_iqe,excepted_endpoints,4352
sorgue_iqe,exceptions,10
sorgue_iqe,frame_cycle_margin,345
sorgue_iqe,frame_interval_margin,0
sorgue_iqe,hold_slack_ns,0.116595
sorgue_iqe,max_delays_ns,22
sorgue_iqe,period_ns,7.2727
sorgue_iqe,power_mw,81.7791
sorgue_iqe,setup_slack_ns,0.349488
sorgue_iqe,synth_cells,19217
sorgue_iqe,timed_endpoints,16860
sorgue_iqe,wire_length_um,2.48586e+06
sorgue_iqe_160,bench_frame_cycles,1856
sorgue_iqe_160,bench_frame_interval,2
sorgue_iqe_160,bench_id_revision,2
sorgue_iqe_160,bench_multipliers,4
sorgue_iqe_160,bench_peak_end_ns,1.06677e+06
sorgue_iqe_160,bench_peak_start_ns,70838
sorgue_iqe_160,cell_area_um2,420184
sorgue_iqe_160,core_area_um2,7.31087e+06
sorgue_iqe_160,die_area_um2,7.3156e+06
sorgue_iqe_160,excepted_endpoints,4352
sorgue_iqe_160,exceptions,10
sorgue_iqe_160,frame_cycle_margin,344
sorgue_iqe_160,frame_interval_margin,0
sorgue_iqe_160,hold_slack_ns,0.119701
sorgue_iqe_160,max_delays_ns,20.8
sorgue_iqe_160,period_ns,6.25
sorgue_iqe_160,power_mw,83.8961
sorgue_iqe_160,setup_slack_ns,0.356832
sorgue_iqe_160,synth_cells,20269
sorgue_iqe_160,timed_endpoints,16860
sorgue_iqe_160,wire_length_um,2.69045e+06
sorgue_iqe_rect,bench_frame_cycles,1855
sorgue_iqe_rect,bench_frame_interval,2
sorgue_iqe_rect,bench_id_revision,2
sorgue_iqe_rect,bench_multipliers,4
sorgue_iqe_rect,bench_peak_end_ns,1.25225e+06
sorgue_iqe_rect,bench_peak_start_ns,72771
sorgue_iqe_rect,cell_area_um2,413527
sorgue_iqe_rect,core_area_um2,5.48361e+06
sorgue_iqe_rect,die_area_um2,5.48575e+06
sorgue_iqe_rect,excepted_endpoints,4352
sorgue_iqe_rect,exceptions,10
sorgue_iqe_rect,frame_cycle_margin,345
sorgue_iqe_rect,frame_interval_margin,0
sorgue_iqe_rect,hold_slack_ns,0.114378
sorgue_iqe_rect,max_delays_ns,22
sorgue_iqe_rect,period_ns,7.2727
sorgue_iqe_rect,power_mw,82.0949
sorgue_iqe_rect,setup_slack_ns,0.44015
sorgue_iqe_rect,synth_cells,19179
sorgue_iqe_rect,timed_endpoints,16860
sorgue_iqe_rect,wire_length_um,2.16787e+06
sorgue_iqe_rev2,bench_frame_cycles,1855
sorgue_iqe_rev2,bench_frame_interval,2
sorgue_iqe_rev2,bench_id_revision,2
sorgue_iqe_rev2,bench_multipliers,4
sorgue_iqe_rev2,bench_peak_end_ns,1.25225e+06
sorgue_iqe_rev2,bench_peak_start_ns,72771
sorgue_iqe_rev2,cell_area_um2,403802
sorgue_iqe_rev2,core_area_um2,7.31087e+06
sorgue_iqe_rev2,die_area_um2,7.3156e+06
sorgue_iqe_rev2,excepted_endpoints,4352
sorgue_iqe_rev2,exceptions,10
sorgue_iqe_rev2,frame_cycle_margin,345
sorgue_iqe_rev2,frame_interval_margin,0
sorgue_iqe_rev2,hold_slack_ns,0.116595
sorgue_iqe_rev2,max_delays_ns,22
sorgue_iqe_rev2,period_ns,7.2727
sorgue_iqe_rev2,power_mw,81.7795
sorgue_iqe_rev2,setup_slack_ns,0.349488
sorgue_iqe_rev2,synth_cells,19179
sorgue_iqe_rev2,timed_endpoints,16860
sorgue_iqe_rev2,wire_length_um,2.48689e+06
