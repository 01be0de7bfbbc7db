name,figure,value
hag_bank,bench_rows_per_kcycle,4000
hag_bank,bench_same_key_rows_per_kcycle,1000
hag_bank,bench_uniform_rows_per_kcycle,3465
hag_bank,cell_area_um2,2061.74
hag_bank,core_area_um2,9037.41
hag_bank,die_area_um2,9932.04
hag_bank,excepted_endpoints,0
hag_bank,exceptions,1
hag_bank,hold_slack_ns,0.003896
hag_bank,period_ns,1
hag_bank,power_mw,81.6342
hag_bank,setup_slack_ns,0.006849
hag_bank,synth_cells,10797
hag_bank,timed_endpoints,14244
hag_bank,wire_length_um,113729
hag_bank_eco,bench_rows_per_kcycle,4000
hag_bank_eco,bench_same_key_rows_per_kcycle,1000
hag_bank_eco,bench_uniform_rows_per_kcycle,3465
hag_bank_eco,cell_area_um2,2066.69
hag_bank_eco,core_area_um2,9037.41
hag_bank_eco,die_area_um2,9932.04
hag_bank_eco,excepted_endpoints,0
hag_bank_eco,exceptions,1
hag_bank_eco,hold_slack_ns,0.005232
hag_bank_eco,period_ns,1
hag_bank_eco,power_mw,81.7351
hag_bank_eco,setup_slack_ns,0.001253
hag_bank_eco,synth_cells,10797
hag_bank_eco,timed_endpoints,14244
hag_bank_eco,wire_length_um,114015
huqin_hag,bench_rows_per_kcycle,4000
huqin_hag,bench_same_key_rows_per_kcycle,1000
huqin_hag,bench_uniform_rows_per_kcycle,3465
huqin_hag,cell_area_um2,8339.47
huqin_hag,core_area_um2,76722.4
huqin_hag,die_area_um2,79191.4
huqin_hag,excepted_endpoints,31632
huqin_hag,exceptions,23
huqin_hag,hold_slack_ns,0.00582
huqin_hag,max_delays_ns,11
huqin_hag,period_ns,1
huqin_hag,power_mw,408.116
huqin_hag,setup_slack_ns,0.007719
huqin_hag,synth_cells,41387
huqin_hag,timed_endpoints,55498
huqin_hag,wire_length_um,770716
huqin_hag_eco,bench_rows_per_kcycle,4000
huqin_hag_eco,bench_same_key_rows_per_kcycle,1000
huqin_hag_eco,bench_uniform_rows_per_kcycle,3465
huqin_hag_eco,cell_area_um2,8427.68
huqin_hag_eco,core_area_um2,76722.4
huqin_hag_eco,die_area_um2,79191.4
huqin_hag_eco,excepted_endpoints,31632
huqin_hag_eco,exceptions,23
huqin_hag_eco,hold_slack_ns,0.008201
huqin_hag_eco,max_delays_ns,11
huqin_hag_eco,period_ns,1
huqin_hag_eco,power_mw,409.158
huqin_hag_eco,setup_slack_ns,0.002154
huqin_hag_eco,synth_cells,41387
huqin_hag_eco,timed_endpoints,55498
huqin_hag_eco,wire_length_um,773357
