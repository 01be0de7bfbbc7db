name,figure,value
hag_bank,bench_rows_per_kcycle,4000
hag_bank,bench_same_key_rows_per_kcycle,1000
hag_bank,bench_uniform_rows_per_kcycle,3527
hag_bank,cell_area_um2,2062.24
hag_bank,core_area_um2,9037.41
hag_bank,die_area_um2,9932.04
hag_bank,excepted_endpoints,0
hag_bank,exceptions,2
hag_bank,hold_slack_ns,0.005158
hag_bank,period_ns,1
hag_bank,power_mw,81.6323
hag_bank,setup_slack_ns,0.003189
hag_bank,synth_cells,10797
hag_bank,timed_endpoints,11856
hag_bank,wire_length_um,113956
