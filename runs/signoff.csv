name,figure,value
orris_ce,bench_estimate_cycles,38745
orris_ce,bench_pn420_cycles,28734
orris_ce,cell_area_um2,744243
orris_ce,core_area_um2,4.73144e+06
orris_ce,die_area_um2,4.8258e+06
orris_ce,excepted_endpoints,24144
orris_ce,exceptions,13
orris_ce,hold_slack_ns,0.11201
orris_ce,max_delays_ns,12.5
orris_ce,period_ns,12.5
orris_ce,power_mw,65.1941
orris_ce,setup_slack_ns,0.726786
orris_ce,synth_cells,54398
orris_ce,timed_endpoints,62293
orris_ce,wire_length_um,2.95914e+06
