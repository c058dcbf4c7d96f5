name,figure,value
wompoo_dpd,bench_gram_cycles,64061
wompoo_dpd,bench_gram_samples,256
wompoo_dpd,bench_tx_cycles,64664
wompoo_dpd,bench_tx_latency_cycles,12
wompoo_dpd,bench_tx_samples,64664
wompoo_dpd,cell_area_um2,675640
wompoo_dpd,core_area_um2,4.42958e+06
wompoo_dpd,die_area_um2,4.48142e+06
wompoo_dpd,excepted_endpoints,5910
wompoo_dpd,exceptions,28
wompoo_dpd,gram_cycles_per_sample,250.238
wompoo_dpd,hold_slack_ns,0.059525
wompoo_dpd,max_delays_ns,13.02
wompoo_dpd,period_ns,13.02
wompoo_dpd,power_mw,122.96
wompoo_dpd,setup_slack_ns,0.123295
wompoo_dpd,synth_cells,81542
wompoo_dpd,timed_endpoints,36513
wompoo_dpd,tx_cycles_per_sample,1
wompoo_dpd,wire_length_um,3.9365e+06
