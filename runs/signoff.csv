name,figure,value
eq_partition,bench_full_load_end_ns,117356
eq_partition,bench_full_load_start_ns,81558
eq_partition,bench_interferer_bit_errors,0
eq_partition,bench_timeslot_cycles,32734
eq_partition,cell_area_um2,10166.4
eq_partition,core_area_um2,21595.3
eq_partition,die_area_um2,22298.5
eq_partition,excepted_endpoints,0
eq_partition,exceptions,1
eq_partition,hold_slack_ns,0.008644
eq_partition,period_ns,1.1111
eq_partition,power_mw,10.0609
eq_partition,setup_slack_ns,0.049903
eq_partition,synth_cells,73768
eq_partition,timed_endpoints,30548
eq_partition,wire_length_um,361412
urbanax_eq,bench_full_load_end_ns,117356
urbanax_eq,bench_full_load_start_ns,81558
urbanax_eq,bench_idle_end_ns,34996
urbanax_eq,bench_idle_start_ns,9996
urbanax_eq,bench_interferer_bit_errors,0
urbanax_eq,bench_timeslot_cycles,32734
urbanax_eq,cell_area_um2,5314.32
urbanax_eq,core_area_um2,140749
urbanax_eq,die_area_um2,142420
urbanax_eq,excepted_endpoints,316
urbanax_eq,exceptions,12
urbanax_eq,hold_slack_ns,0.016148
urbanax_eq,max_delays_ns,1.111
urbanax_eq,period_ns,1.1111
urbanax_eq,power_mw,89.5745
urbanax_eq,setup_slack_ns,0.025109
urbanax_eq,synth_cells,33523
urbanax_eq,timed_endpoints,30622
urbanax_eq,wire_length_um,573541
