name,figure,value
amesbury_sem,bench_capture_latency_cycles,3
amesbury_sem,bench_frame_interval_cycles,4
amesbury_sem,cell_area_um2,5446.32
amesbury_sem,core_area_um2,259148
amesbury_sem,die_area_um2,259278
amesbury_sem,excepted_endpoints,344
amesbury_sem,exceptions,14
amesbury_sem,hold_slack_ns,0.007047
amesbury_sem,max_delays_ns,1.205
amesbury_sem,period_ns,1.205
amesbury_sem,power_mw,230.797
amesbury_sem,setup_slack_ns,0.118599
amesbury_sem,synth_cells,19047
amesbury_sem,timed_endpoints,29032
amesbury_sem,wire_length_um,809037
ctx_engine,bench_capture_latency_cycles,3
ctx_engine,bench_frame_interval_cycles,4
ctx_engine,cell_area_um2,7110.05
ctx_engine,core_area_um2,24152.4
ctx_engine,die_area_um2,24829.7
ctx_engine,excepted_endpoints,0
ctx_engine,exceptions,2
ctx_engine,hold_slack_ns,0.008836
ctx_engine,period_ns,1.205
ctx_engine,power_mw,40.5126
ctx_engine,setup_slack_ns,0.023925
ctx_engine,synth_cells,34898
ctx_engine,timed_endpoints,42610
ctx_engine,wire_length_um,324812
