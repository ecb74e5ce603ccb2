name,figure,value
zic_top,bench_finish_cycles,3260
zic_top,bench_mbist_cycles,10254
zic_top,cell_area_um2,559777
zic_top,core_area_um2,1.56128e+07
zic_top,die_area_um2,1.57879e+07
zic_top,excepted_endpoints,4296
zic_top,exceptions,61
zic_top,hold_slack_ns,0.02163
zic_top,max_delays_ns,8.68
zic_top,period_ns,8.68
zic_top,power_mw,195.91
zic_top,setup_slack_ns,0.347096
zic_top,synth_cells,23563
zic_top,timed_endpoints,28734
zic_top,wire_length_um,2.40453e+06
zic_zone,bench_finish_cycles,3260
zic_zone,bench_mbist_cycles,10254
zic_zone,cell_area_um2,610576
zic_zone,core_area_um2,2.05074e+06
zic_zone,die_area_um2,2.11416e+06
zic_zone,excepted_endpoints,3922
zic_zone,exceptions,49
zic_zone,hold_slack_ns,0.064478
zic_zone,max_delays_ns,8.68
zic_zone,period_ns,8.68
zic_zone,power_mw,38.8108
zic_zone,setup_slack_ns,0.059252
zic_zone,synth_cells,26592
zic_zone,timed_endpoints,30215
zic_zone,wire_length_um,1.86033e+06
zic_zone_mbist,bench_finish_cycles,3260
zic_zone_mbist,bench_mbist_cycles,10254
zic_zone_mbist,cell_area_um2,610576
zic_zone_mbist,core_area_um2,2.05074e+06
zic_zone_mbist,die_area_um2,2.11416e+06
zic_zone_mbist,excepted_endpoints,3922
zic_zone_mbist,exceptions,49
zic_zone_mbist,hold_slack_ns,0.064478
zic_zone_mbist,max_delays_ns,8.68
zic_zone_mbist,period_ns,8.68
zic_zone_mbist,power_mw,41.5306
zic_zone_mbist,setup_slack_ns,0.059252
zic_zone_mbist,synth_cells,26592
zic_zone_mbist,timed_endpoints,30215
zic_zone_mbist,wire_length_um,1.86033e+06
zic_zone_nominal,bench_finish_cycles,3260
zic_zone_nominal,bench_mbist_cycles,10254
zic_zone_nominal,cell_area_um2,610576
zic_zone_nominal,core_area_um2,2.05074e+06
zic_zone_nominal,die_area_um2,2.11416e+06
zic_zone_nominal,excepted_endpoints,3922
zic_zone_nominal,exceptions,49
zic_zone_nominal,hold_slack_ns,0.064478
zic_zone_nominal,max_delays_ns,8.68
zic_zone_nominal,period_ns,8.68
zic_zone_nominal,power_mw,25.4888
zic_zone_nominal,setup_slack_ns,0.059252
zic_zone_nominal,synth_cells,26592
zic_zone_nominal,timed_endpoints,30215
zic_zone_nominal,wire_length_um,1.86033e+06
