name,figure,value
iqe_channel,bench_frame_cycles,1855
iqe_channel,bench_frame_interval,2
iqe_channel,bench_multipliers,4
iqe_channel,bench_peak_end_ns,1.25225e+06
iqe_channel,bench_peak_start_ns,72771
iqe_channel,cell_area_um2,260475
iqe_channel,core_area_um2,993870
iqe_channel,die_area_um2,1.01093e+06
iqe_channel,excepted_endpoints,3648
iqe_channel,exceptions,8
iqe_channel,hold_slack_ns,0.077651
iqe_channel,max_delays_ns,14.2727
iqe_channel,period_ns,7.2727
iqe_channel,power_mw,20.4289
iqe_channel,setup_slack_ns,1.02288
iqe_channel,synth_cells,13917
iqe_channel,timed_endpoints,11565
iqe_channel,wire_length_um,992176
