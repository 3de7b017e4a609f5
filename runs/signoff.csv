name,figure,value
ceu_part,bench_trib_kbps,129606
ceu_part,cell_area_um2,362230
ceu_part,core_area_um2,1.111e+06
ceu_part,die_area_um2,1.12086e+06
ceu_part,excepted_endpoints,0
ceu_part,exceptions,4
ceu_part,hold_slack_ns,0.113062
ceu_part,period_ns,8.695
ceu_part,power_mw,25.4738
ceu_part,setup_slack_ns,1.21846
ceu_part,synth_cells,16337
ceu_part,timed_endpoints,14093
ceu_part,wire_length_um,1.66859e+06
ceu_top,bench_trib_kbps,129606
ceu_top,cell_area_um2,197868
ceu_top,core_area_um2,5.56941e+06
ceu_top,die_area_um2,5.60405e+06
ceu_top,excepted_endpoints,432
ceu_top,exceptions,16
ceu_top,hold_slack_ns,0.129243
ceu_top,max_delays_ns,44
ceu_top,period_ns,8.695
ceu_top,power_mw,112.525
ceu_top,setup_slack_ns,1.30753
ceu_top,synth_cells,7162
ceu_top,timed_endpoints,8354
ceu_top,wire_length_um,935704
ceu_top_eco,bench_trib_kbps,129602
ceu_top_eco,cell_area_um2,201123
ceu_top_eco,core_area_um2,5.56941e+06
ceu_top_eco,die_area_um2,5.60405e+06
ceu_top_eco,excepted_endpoints,432
ceu_top_eco,exceptions,16
ceu_top_eco,hold_slack_ns,0.131255
ceu_top_eco,max_delays_ns,44
ceu_top_eco,period_ns,8.695
ceu_top_eco,power_mw,112.662
ceu_top_eco,setup_slack_ns,0.246844
ceu_top_eco,synth_cells,7266
ceu_top_eco,timed_endpoints,8444
ceu_top_eco,wire_length_um,959701
