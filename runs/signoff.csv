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
orris_ce,power_mw,89.8888
orris_ce,setup_slack_ns,0.726786
orris_ce,synth_cells,54398
orris_ce,timed_endpoints,62293
orris_ce,wire_length_um,2.85212e+06
orris_ce_eco1,bench_estimate_cycles,38745
orris_ce_eco1,bench_pn420_cycles,28734
orris_ce_eco1,cell_area_um2,744788
orris_ce_eco1,core_area_um2,4.73144e+06
orris_ce_eco1,die_area_um2,4.8258e+06
orris_ce_eco1,excepted_endpoints,24144
orris_ce_eco1,exceptions,13
orris_ce_eco1,hold_slack_ns,0.11201
orris_ce_eco1,max_delays_ns,12.5
orris_ce_eco1,period_ns,12.5
orris_ce_eco1,power_mw,89.8948
orris_ce_eco1,setup_slack_ns,0.71759
orris_ce_eco1,synth_cells,54194
orris_ce_eco1,timed_endpoints,62293
orris_ce_eco1,wire_length_um,2.86629e+06
