name,figure,value
frevo_tnr,bench_cycles_per_block,16.35
frevo_tnr,bench_steady_end_ns,17244
frevo_tnr,bench_steady_start_ns,502
frevo_tnr,cell_area_um2,16108.2
frevo_tnr,core_area_um2,46884.1
frevo_tnr,die_area_um2,47850.2
frevo_tnr,excepted_endpoints,1912
frevo_tnr,exceptions,12
frevo_tnr,hold_slack_ns,-0.152952
frevo_tnr,max_delays_ns,1
frevo_tnr,period_ns,1
frevo_tnr,power_mw,108.554
frevo_tnr,setup_slack_ns,-0.006791
frevo_tnr,synth_cells,81489
frevo_tnr,timed_endpoints,71835
frevo_tnr,wire_length_um,723547
