name,figure,value
orris_ce,bench_estimate_cycles,38745
orris_ce,bench_pn420_cycles,28734
orris_ce,cell_area_um2,756895
orris_ce,core_area_um2,4.73144e+06
orris_ce,die_area_um2,4.8258e+06
orris_ce,excepted_endpoints,24144
orris_ce,exceptions,13
orris_ce,hold_slack_ns,0.10395
orris_ce,max_delays_ns,12.5
orris_ce,period_ns,12.5
orris_ce,power_mw,65.8275
orris_ce,setup_slack_ns,0.534655
orris_ce,synth_cells,54398
orris_ce,timed_endpoints,62344
orris_ce,wire_length_um,3.02288e+06
