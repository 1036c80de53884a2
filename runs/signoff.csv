name,figure,value
gfr_chip,bench_cycles,32429
gfr_chip,bench_steady_end_ns,254194
gfr_chip,bench_steady_start_ns,110548
gfr_chip,bench_throughput_msps,99.8
gfr_chip,cell_area_um2,680514
gfr_chip,core_area_um2,4.29087e+06
gfr_chip,die_area_um2,8.36843e+06
gfr_chip,excepted_endpoints,1140
gfr_chip,exceptions,26
gfr_chip,hold_slack_ns,0.051977
gfr_chip,max_delays_ns,8.5
gfr_chip,period_ns,8.51
gfr_chip,setup_slack_ns,-0.044724
gfr_chip,synth_cells,35065
gfr_chip,timed_endpoints,19582
gfr_chip,wire_length_um,2.95267e+06
gfr_chip_eco1,bench_cycles,32429
gfr_chip_eco1,bench_steady_end_ns,254194
gfr_chip_eco1,bench_steady_start_ns,110548
gfr_chip_eco1,bench_throughput_msps,99.8
gfr_chip_eco1,cell_area_um2,670600
gfr_chip_eco1,core_area_um2,4.29087e+06
gfr_chip_eco1,die_area_um2,8.36843e+06
gfr_chip_eco1,excepted_endpoints,1118
gfr_chip_eco1,exceptions,26
gfr_chip_eco1,hold_slack_ns,0.082669
gfr_chip_eco1,max_delays_ns,8.5
gfr_chip_eco1,period_ns,8.51
gfr_chip_eco1,setup_slack_ns,-0.071712
gfr_chip_eco1,synth_cells,34505
gfr_chip_eco1,timed_endpoints,19393
gfr_chip_eco1,wire_length_um,2.91289e+06
gfr_chip_spares,bench_cycles,32429
gfr_chip_spares,bench_steady_end_ns,254194
gfr_chip_spares,bench_steady_start_ns,110548
gfr_chip_spares,bench_throughput_msps,99.8
gfr_chip_spares,cell_area_um2,690307
gfr_chip_spares,core_area_um2,4.29087e+06
gfr_chip_spares,die_area_um2,8.36843e+06
gfr_chip_spares,excepted_endpoints,1140
gfr_chip_spares,exceptions,26
gfr_chip_spares,hold_slack_ns,0.051996
gfr_chip_spares,max_delays_ns,8.5
gfr_chip_spares,period_ns,8.51
gfr_chip_spares,setup_slack_ns,-0.044724
gfr_chip_spares,synth_cells,35065
gfr_chip_spares,timed_endpoints,19582
gfr_chip_spares,wire_length_um,2.95564e+06
