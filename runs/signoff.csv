name,figure,value
iqe_channel,bench_frame_cycles,1855
iqe_channel,bench_frame_interval,2
iqe_channel,bench_multipliers,4
iqe_channel,bench_peak_end_ns,1.25225e+06
iqe_channel,bench_peak_start_ns,72771
iqe_channel,cell_area_um2,263654
iqe_channel,core_area_um2,993870
iqe_channel,die_area_um2,1.01093e+06
iqe_channel,excepted_endpoints,3648
iqe_channel,exceptions,8
iqe_channel,hold_slack_ns,0.105022
iqe_channel,max_delays_ns,14.2727
iqe_channel,period_ns,7.2727
iqe_channel,power_mw,20.5248
iqe_channel,setup_slack_ns,0.995855
iqe_channel,synth_cells,13917
iqe_channel,timed_endpoints,11565
iqe_channel,wire_length_um,994326
sorgue_iqe,bench_frame_cycles,1855
sorgue_iqe,bench_frame_interval,2
sorgue_iqe,bench_multipliers,4
sorgue_iqe,bench_peak_end_ns,1.25225e+06
sorgue_iqe,bench_peak_start_ns,72771
sorgue_iqe,cell_area_um2,389907
sorgue_iqe,core_area_um2,7.31087e+06
sorgue_iqe,die_area_um2,7.3156e+06
sorgue_iqe,excepted_endpoints,4360
sorgue_iqe,exceptions,12
sorgue_iqe,frame_cycle_margin,345
sorgue_iqe,frame_interval_margin,0
sorgue_iqe,hold_slack_ns,0.111545
sorgue_iqe,max_delays_ns,22
sorgue_iqe,period_ns,7.2727
sorgue_iqe,power_mw,100.998
sorgue_iqe,setup_slack_ns,0.521958
sorgue_iqe,synth_cells,18275
sorgue_iqe,timed_endpoints,16796
sorgue_iqe,wire_length_um,2.40541e+06
