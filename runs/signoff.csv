name,figure,value
tsu,bench_adverse_batch_cycles,811
tsu,bench_batch_cycles,577
tsu,bench_binlist_first_word_cycles,5
tsu,bench_clock_gates_judged,254
tsu,bench_readout_batch_cycles,642
tsu,bench_scatter_pairs_per_cycle,4
tsu,bench_uneven_batch_cycles,716
tsu,cell_area_um2,25227.1
tsu,core_area_um2,51730.1
tsu,die_area_um2,52737.5
tsu,excepted_endpoints,638
tsu,exceptions,12
tsu,hold_slack_ns,0.013272
tsu,max_delays_ns,10.6779
tsu,period_ns,0.6779
tsu,power_mw,119.105
tsu,setup_slack_ns,0.023236
tsu,synth_cells,144463
tsu,timed_endpoints,131427
tsu,wire_length_um,1.00026e+06
tsu_b,bench_adverse_batch_cycles,564
tsu_b,bench_batch_cycles,564
tsu_b,bench_binlist_first_word_cycles,5
tsu_b,bench_clock_gates_judged,264
tsu_b,bench_readout_batch_cycles,642
tsu_b,bench_scatter_pairs_per_cycle,4
tsu_b,bench_uneven_batch_cycles,563
tsu_b,cell_area_um2,24064.4
tsu_b,core_area_um2,51730.1
tsu_b,die_area_um2,52737.5
tsu_b,excepted_endpoints,638
tsu_b,exceptions,12
tsu_b,hold_slack_ns,0.008253
tsu_b,max_delays_ns,10.6779
tsu_b,period_ns,0.6779
tsu_b,power_mw,131.999
tsu_b,setup_slack_ns,0.014947
tsu_b,synth_cells,143987
tsu_b,timed_endpoints,131663
tsu_b,wire_length_um,1.00581e+06
