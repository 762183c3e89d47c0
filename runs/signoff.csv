name,figure,value
pianette_rxfe,bench_gain_loop_cycles,11
pianette_rxfe,bench_gain_settle_symbol,9
pianette_rxfe,bench_sample_rate_msps,44
pianette_rxfe,cell_area_um2,551794
pianette_rxfe,core_area_um2,4.37932e+06
pianette_rxfe,die_area_um2,4.42798e+06
pianette_rxfe,excepted_endpoints,1444
pianette_rxfe,exceptions,13
pianette_rxfe,hold_slack_ns,0.064511
pianette_rxfe,max_delays_ns,12.5
pianette_rxfe,period_ns,12.5
pianette_rxfe,power_mw,77.574
pianette_rxfe,setup_slack_ns,0.252936
pianette_rxfe,synth_cells,44648
pianette_rxfe,timed_endpoints,41871
pianette_rxfe,wire_length_um,2.13984e+06
pianette_rxfe_eco1,bench_gain_loop_cycles,11
pianette_rxfe_eco1,bench_gain_settle_symbol,9
pianette_rxfe_eco1,bench_sample_rate_msps,44
pianette_rxfe_eco1,cell_area_um2,547150
pianette_rxfe_eco1,core_area_um2,4.37932e+06
pianette_rxfe_eco1,die_area_um2,4.42798e+06
pianette_rxfe_eco1,excepted_endpoints,1426
pianette_rxfe_eco1,exceptions,13
pianette_rxfe_eco1,hold_slack_ns,0.026129
pianette_rxfe_eco1,max_delays_ns,12.5
pianette_rxfe_eco1,period_ns,12.5
pianette_rxfe_eco1,power_mw,115.68
pianette_rxfe_eco1,setup_slack_ns,0.160925
pianette_rxfe_eco1,synth_cells,44008
pianette_rxfe_eco1,timed_endpoints,43332
pianette_rxfe_eco1,wire_length_um,1.97577e+06
