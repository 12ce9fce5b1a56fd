name,figure,value
mspa_engine,bench_beam_msps,58.75
mspa_engine,cell_area_um2,903524
mspa_engine,core_area_um2,1.77509e+06
mspa_engine,die_area_um2,1.79794e+06
mspa_engine,excepted_endpoints,0
mspa_engine,exceptions,4
mspa_engine,hold_slack_ns,0.048789
mspa_engine,period_ns,8.51
mspa_engine,power_mw,26.7526
mspa_engine,setup_slack_ns,0.323798
mspa_engine,synth_cells,47780
mspa_engine,timed_endpoints,27283
mspa_engine,wire_length_um,2.16177e+06
mspa_top,bench_beam_msps,58.75
mspa_top,cell_area_um2,505700
mspa_top,core_area_um2,1.2911e+07
mspa_top,die_area_um2,1.30671e+07
mspa_top,excepted_endpoints,396
mspa_top,exceptions,16
mspa_top,hold_slack_ns,0.014467
mspa_top,max_delays_ns,8.51
mspa_top,period_ns,8.51
mspa_top,power_mw,150.677
mspa_top,setup_slack_ns,0.09922
mspa_top,synth_cells,14969
mspa_top,timed_endpoints,19230
mspa_top,wire_length_um,4.57737e+06
