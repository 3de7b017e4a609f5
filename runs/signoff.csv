name,figure,value
ceu_part,bench_trib_kbps,129717
ceu_part,cell_area_um2,356232
ceu_part,core_area_um2,1.14985e+06
ceu_part,die_area_um2,1.15978e+06
ceu_part,excepted_endpoints,0
ceu_part,exceptions,4
ceu_part,hold_slack_ns,0.123236
ceu_part,period_ns,8.695
ceu_part,power_mw,25.4136
ceu_part,setup_slack_ns,1.19656
ceu_part,synth_cells,15951
ceu_part,timed_endpoints,13993
ceu_part,wire_length_um,1.48259e+06
