name,figure,value
ceu_part,bench_trib_kbps,129602
ceu_part,cell_area_um2,348006
ceu_part,core_area_um2,1.08962e+06
ceu_part,die_area_um2,1.09928e+06
ceu_part,excepted_endpoints,0
ceu_part,exceptions,4
ceu_part,hold_slack_ns,0.129223
ceu_part,period_ns,8.695
ceu_part,power_mw,19.6405
ceu_part,setup_slack_ns,1.10977
ceu_part,synth_cells,11437
ceu_part,timed_endpoints,14821
ceu_part,wire_length_um,1.42402e+06
ceu_top,bench_trib_kbps,129602
ceu_top,cell_area_um2,201524
ceu_top,core_area_um2,5.45753e+06
ceu_top,die_area_um2,5.49127e+06
ceu_top,excepted_endpoints,432
ceu_top,exceptions,16
ceu_top,hold_slack_ns,0.133481
ceu_top,max_delays_ns,44
ceu_top,period_ns,8.695
ceu_top,power_mw,84.7912
ceu_top,setup_slack_ns,0.963568
ceu_top,synth_cells,7046
ceu_top,timed_endpoints,9169
ceu_top,wire_length_um,937702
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
