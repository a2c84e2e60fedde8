name,figure,value
eq_partition,bench_full_load_end_ns,114883
eq_partition,bench_full_load_start_ns,81558
eq_partition,bench_timeslot_cycles,30494
eq_partition,cell_area_um2,9848.45
eq_partition,core_area_um2,21146.5
eq_partition,die_area_um2,21842.8
eq_partition,excepted_endpoints,0
eq_partition,exceptions,1
eq_partition,hold_slack_ns,0.005314
eq_partition,period_ns,1.1111
eq_partition,power_mw,9.80782
eq_partition,setup_slack_ns,0.070274
eq_partition,synth_cells,71327
eq_partition,timed_endpoints,29838
eq_partition,wire_length_um,346554
