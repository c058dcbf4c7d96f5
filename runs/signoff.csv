name,figure,value
wompoo_dpd,bench_gram_cycles,64061
wompoo_dpd,bench_gram_samples,256
wompoo_dpd,bench_tx_cycles,64664
wompoo_dpd,bench_tx_latency_cycles,12
wompoo_dpd,bench_tx_samples,64664
wompoo_dpd,cell_area_um2,669359
wompoo_dpd,core_area_um2,4.42958e+06
wompoo_dpd,die_area_um2,4.48142e+06
wompoo_dpd,excepted_endpoints,5876
wompoo_dpd,exceptions,28
wompoo_dpd,gram_cycles_per_sample,250.238
wompoo_dpd,hold_slack_ns,0.094757
wompoo_dpd,max_delays_ns,13.02
wompoo_dpd,period_ns,13.02
wompoo_dpd,power_mw,119.192
wompoo_dpd,setup_slack_ns,0.324123
wompoo_dpd,synth_cells,80744
wompoo_dpd,timed_endpoints,36476
wompoo_dpd,tx_cycles_per_sample,1
wompoo_dpd,wire_length_um,3.56237e+06
wompoo_dpd_revb,bench_gram_cycles,64061
wompoo_dpd_revb,bench_gram_samples,256
wompoo_dpd_revb,bench_tx_cycles,64664
wompoo_dpd_revb,bench_tx_latency_cycles,12
wompoo_dpd_revb,bench_tx_samples,64664
wompoo_dpd_revb,cell_area_um2,673271
wompoo_dpd_revb,core_area_um2,4.42958e+06
wompoo_dpd_revb,die_area_um2,4.48142e+06
wompoo_dpd_revb,eco_cells_changed,158
wompoo_dpd_revb,excepted_endpoints,5876
wompoo_dpd_revb,exceptions,28
wompoo_dpd_revb,gram_cycles_per_sample,250.238
wompoo_dpd_revb,hold_slack_ns,0.094757
wompoo_dpd_revb,max_delays_ns,13.02
wompoo_dpd_revb,observation_budget_slack_ns,0.324123
wompoo_dpd_revb,period_ns,13.02
wompoo_dpd_revb,power_mw,120.225
wompoo_dpd_revb,setup_slack_ns,0.324123
wompoo_dpd_revb,synth_cells,80744
wompoo_dpd_revb,timed_endpoints,36476
wompoo_dpd_revb,tx_cycles_per_sample,1
wompoo_dpd_revb,wire_length_um,3.60079e+06
