name,figure,value
frevo_tnr,bench_cycles_per_block,16.35
frevo_tnr,bench_steady_end_ns,17244
frevo_tnr,bench_steady_start_ns,502
frevo_tnr,cell_area_um2,15306.4
frevo_tnr,core_area_um2,46884.1
frevo_tnr,die_area_um2,47850.2
frevo_tnr,excepted_endpoints,2373
frevo_tnr,exceptions,13
frevo_tnr,hold_slack_ns,0.002012
frevo_tnr,max_delays_ns,1
frevo_tnr,period_ns,1
frevo_tnr,power_mw,108.748
frevo_tnr,setup_slack_ns,0.015166
frevo_tnr,synth_cells,83019
frevo_tnr,timed_endpoints,72281
frevo_tnr,wire_length_um,746662
