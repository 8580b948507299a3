name,figure,value
amboseli_dpd,bench_latency_cycles,23
amboseli_dpd,bench_samples_per_cycle,1
amboseli_dpd,cell_area_um2,12985.7
amboseli_dpd,core_area_um2,36350
amboseli_dpd,die_area_um2,37201.3
amboseli_dpd,excepted_endpoints,4465
amboseli_dpd,exceptions,13
amboseli_dpd,hold_slack_ns,0.006001
amboseli_dpd,latency_spread_cycles,0
amboseli_dpd,max_delays_ns,4.941
amboseli_dpd,period_ns,0.941
amboseli_dpd,power_mw,83.1437
amboseli_dpd,setup_slack_ns,0.049126
amboseli_dpd,synth_cells,92275
amboseli_dpd,throughput_msps,1062.7
amboseli_dpd,timed_endpoints,35643
amboseli_dpd,wire_length_um,412766
amboseli_dpd_leakage,bench_latency_cycles,23
amboseli_dpd_leakage,bench_samples_per_cycle,1
amboseli_dpd_leakage,cell_area_um2,12985.7
amboseli_dpd_leakage,core_area_um2,36350
amboseli_dpd_leakage,die_area_um2,37201.3
amboseli_dpd_leakage,excepted_endpoints,4465
amboseli_dpd_leakage,exceptions,13
amboseli_dpd_leakage,hold_slack_ns,0.009033
amboseli_dpd_leakage,latency_spread_cycles,0
amboseli_dpd_leakage,max_delays_ns,4.941
amboseli_dpd_leakage,period_ns,0.941
amboseli_dpd_leakage,power_mw,81.782
amboseli_dpd_leakage,setup_slack_ns,0.020071
amboseli_dpd_leakage,synth_cells,92275
amboseli_dpd_leakage,throughput_msps,1062.7
amboseli_dpd_leakage,timed_endpoints,35643
amboseli_dpd_leakage,wire_length_um,412766
