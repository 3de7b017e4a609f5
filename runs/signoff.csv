name,figure,value
ceu_part,bench_trib_kbps,129719
ceu_part,cell_area_um2,359569
ceu_part,core_area_um2,1.14985e+06
ceu_part,die_area_um2,1.15978e+06
ceu_part,excepted_endpoints,0
ceu_part,exceptions,4
ceu_part,hold_slack_ns,0.13707
ceu_part,period_ns,8.695
ceu_part,power_mw,26.1301
ceu_part,setup_slack_ns,1.14861
ceu_part,synth_cells,15953
ceu_part,timed_endpoints,13993
ceu_part,wire_length_um,1.48041e+06
ceu_top,bench_trib_kbps,129719
ceu_top,cell_area_um2,178557
ceu_top,core_area_um2,5.72992e+06
ceu_top,die_area_um2,5.76462e+06
ceu_top,excepted_endpoints,432
ceu_top,exceptions,16
ceu_top,hold_slack_ns,0.124983
ceu_top,max_delays_ns,44
ceu_top,period_ns,8.695
ceu_top,power_mw,115.159
ceu_top,setup_slack_ns,1.00634
ceu_top,synth_cells,6729
ceu_top,timed_endpoints,8253
ceu_top,wire_length_um,898290
