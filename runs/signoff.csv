name,figure,value
icefish_gce,bench_first_pixel_cycles,21
icefish_gce,bench_resident_mpixel_s,117.65
icefish_gce,bench_sustained_mpixel_s,117.01
icefish_gce,cell_area_um2,834575
icefish_gce,core_area_um2,4.05524e+06
icefish_gce,die_area_um2,4.18126e+06
icefish_gce,excepted_endpoints,832
icefish_gce,exceptions,24
icefish_gce,hold_slack_ns,0.10454
icefish_gce,max_delays_ns,28.5
icefish_gce,period_ns,8.5
icefish_gce,power_mw,83.961
icefish_gce,setup_slack_ns,0.721859
icefish_gce,synth_cells,31213
icefish_gce,timed_endpoints,65444
icefish_gce,wire_length_um,2.62488e+06
icefish_gce_rev2,bench_first_pixel_cycles,21
icefish_gce_rev2,bench_resident_mpixel_s,117.65
icefish_gce_rev2,bench_sustained_mpixel_s,117.01
icefish_gce_rev2,cell_area_um2,866138
icefish_gce_rev2,core_area_um2,4.05524e+06
icefish_gce_rev2,die_area_um2,4.18126e+06
icefish_gce_rev2,excepted_endpoints,792
icefish_gce_rev2,exceptions,24
icefish_gce_rev2,hold_slack_ns,0.109492
icefish_gce_rev2,max_delays_ns,28.5
icefish_gce_rev2,period_ns,8.5
icefish_gce_rev2,power_mw,86.1619
icefish_gce_rev2,setup_slack_ns,0.620917
icefish_gce_rev2,synth_cells,31040
icefish_gce_rev2,timed_endpoints,65892
icefish_gce_rev2,wire_length_um,2.64734e+06
