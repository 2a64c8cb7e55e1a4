name,figure,value
mvpp,bench_field_cycles,218241
mvpp,bench_field_end_ns,3.60059e+06
mvpp,bench_field_start_ns,1.75122e+06
mvpp,cell_area_um2,407590
mvpp,core_area_um2,8.22396e+06
mvpp,die_area_um2,8.28448e+06
mvpp,excepted_endpoints,93
mvpp,exceptions,19
mvpp,hold_slack_ns,0.09483
mvpp,max_delays_ns,28.474
mvpp,period_ns,8.474
mvpp,power_mw,125.554
mvpp,setup_slack_ns,0.179551
mvpp,synth_cells,12015
mvpp,timed_endpoints,21060
mvpp,wire_length_um,2.42626e+06
mvpp_eco1,bench_field_cycles,218241
mvpp_eco1,bench_field_end_ns,3.60059e+06
mvpp_eco1,bench_field_start_ns,1.75122e+06
mvpp_eco1,cell_area_um2,408013
mvpp_eco1,core_area_um2,8.3239e+06
mvpp_eco1,die_area_um2,8.38497e+06
mvpp_eco1,excepted_endpoints,89
mvpp_eco1,exceptions,19
mvpp_eco1,hold_slack_ns,0.095415
mvpp_eco1,max_delays_ns,28.474
mvpp_eco1,period_ns,8.474
mvpp_eco1,power_mw,137.238
mvpp_eco1,setup_slack_ns,0.263094
mvpp_eco1,synth_cells,14862
mvpp_eco1,timed_endpoints,21018
mvpp_eco1,wire_length_um,2.44391e+06
mvpp_tile,bench_field_cycles,218241
mvpp_tile,bench_field_end_ns,3.60059e+06
mvpp_tile,bench_field_start_ns,1.75122e+06
mvpp_tile,cell_area_um2,280325
mvpp_tile,core_area_um2,538006
mvpp_tile,die_area_um2,550823
mvpp_tile,excepted_endpoints,12
mvpp_tile,exceptions,6
mvpp_tile,hold_slack_ns,0.02347
mvpp_tile,max_delays_ns,0.6
mvpp_tile,period_ns,8.474
mvpp_tile,power_mw,16.2652
mvpp_tile,setup_slack_ns,0.144811
mvpp_tile,synth_cells,14182
mvpp_tile,timed_endpoints,7859
mvpp_tile,wire_length_um,1.14136e+06
mvpp_tile_eco1,bench_field_cycles,218241
mvpp_tile_eco1,bench_field_end_ns,3.60059e+06
mvpp_tile_eco1,bench_field_start_ns,1.75122e+06
mvpp_tile_eco1,cell_area_um2,282520
mvpp_tile_eco1,core_area_um2,544102
mvpp_tile_eco1,die_area_um2,556977
mvpp_tile_eco1,excepted_endpoints,12
mvpp_tile_eco1,exceptions,6
mvpp_tile_eco1,hold_slack_ns,0.041887
mvpp_tile_eco1,max_delays_ns,0.6
mvpp_tile_eco1,period_ns,8.474
mvpp_tile_eco1,power_mw,17.7466
mvpp_tile_eco1,setup_slack_ns,0.11765
mvpp_tile_eco1,synth_cells,14440
mvpp_tile_eco1,timed_endpoints,7859
mvpp_tile_eco1,wire_length_um,1.13546e+06
