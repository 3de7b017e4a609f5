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
