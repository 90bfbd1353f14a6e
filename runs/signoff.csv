name,figure,value
tsu,bench_adverse_batch_cycles,811
tsu,bench_batch_cycles,577
tsu,bench_binlist_first_word_cycles,5
tsu,bench_clock_gates_judged,254
tsu,bench_readout_batch_cycles,642
tsu,bench_scatter_pairs_per_cycle,4
tsu,bench_uneven_batch_cycles,716
tsu,cell_area_um2,25174.9
tsu,core_area_um2,51730.1
tsu,die_area_um2,52737.5
tsu,excepted_endpoints,638
tsu,exceptions,12
tsu,hold_slack_ns,0.015032
tsu,max_delays_ns,10.6779
tsu,period_ns,0.6779
tsu,power_mw,118.808
tsu,setup_slack_ns,0.024405
tsu,synth_cells,144453
tsu,timed_endpoints,131423
tsu,wire_length_um,1.0205e+06
