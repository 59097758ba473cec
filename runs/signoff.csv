name,figure,value
amesbury_sem,bench_capture_latency_cycles,3
amesbury_sem,bench_frame_interval_cycles,4
amesbury_sem,bench_reloc_fill_moves,4
amesbury_sem,bench_reloc_rate_interval_cycles,5
amesbury_sem,bench_timer_expiry_race_first_retry_offset,-27
amesbury_sem,bench_timer_full_late_ticks,223
amesbury_sem,bench_timer_move_retry_ticks,19.27
amesbury_sem,bench_window_mix_interval_cycles,4.12
amesbury_sem,cell_area_um2,5533.18
amesbury_sem,core_area_um2,259148
amesbury_sem,die_area_um2,259278
amesbury_sem,excepted_endpoints,344
amesbury_sem,exceptions,14
amesbury_sem,hold_slack_ns,0.010164
amesbury_sem,max_delays_ns,1.205
amesbury_sem,period_ns,1.205
amesbury_sem,power_mw,231.919
amesbury_sem,setup_slack_ns,0.141086
amesbury_sem,synth_cells,25636
amesbury_sem,timed_endpoints,33868
amesbury_sem,wire_length_um,927472
amesbury_sem_eco,bench_capture_latency_cycles,3
amesbury_sem_eco,bench_frame_interval_cycles,4
amesbury_sem_eco,bench_reloc_fill_moves,4
amesbury_sem_eco,bench_reloc_rate_interval_cycles,5
amesbury_sem_eco,bench_timer_expiry_race_first_retry_offset,-29
amesbury_sem_eco,bench_timer_full_late_ticks,223
amesbury_sem_eco,bench_timer_move_retry_ticks,19.27
amesbury_sem_eco,bench_window_mix_interval_cycles,4.09
amesbury_sem_eco,cell_area_um2,5379.63
amesbury_sem_eco,core_area_um2,259148
amesbury_sem_eco,die_area_um2,259278
amesbury_sem_eco,eco_cells_changed,81
amesbury_sem_eco,eco_nets_rerouted,194
amesbury_sem_eco,excepted_endpoints,344
amesbury_sem_eco,exceptions,14
amesbury_sem_eco,hold_slack_ns,0.007552
amesbury_sem_eco,max_delays_ns,1.205
amesbury_sem_eco,period_ns,1.205
amesbury_sem_eco,power_mw,230.082
amesbury_sem_eco,setup_slack_ns,0.091185
amesbury_sem_eco,synth_cells,23828
amesbury_sem_eco,timed_endpoints,33012
amesbury_sem_eco,wire_length_um,883393
ctx_engine,bench_capture_latency_cycles,3
ctx_engine,bench_frame_interval_cycles,4
ctx_engine,cell_area_um2,7397.6
ctx_engine,core_area_um2,24152.4
ctx_engine,die_area_um2,24829.7
ctx_engine,excepted_endpoints,0
ctx_engine,exceptions,2
ctx_engine,hold_slack_ns,0.004115
ctx_engine,period_ns,1.205
ctx_engine,power_mw,41.0162
ctx_engine,setup_slack_ns,0.056724
ctx_engine,synth_cells,37890
ctx_engine,timed_endpoints,48112
ctx_engine,wire_length_um,375831
