name,figure,value
orris_ce,bench_estimate_cycles,38746
orris_ce,bench_pn420_cycles,28736
orris_ce,cell_area_um2,752564
orris_ce,core_area_um2,4.73144e+06
orris_ce,die_area_um2,4.8258e+06
orris_ce,excepted_endpoints,24130
orris_ce,exceptions,13
orris_ce,hold_slack_ns,0.088653
orris_ce,max_delays_ns,10
orris_ce,period_ns,10
orris_ce,power_mw,69.9432
orris_ce,setup_slack_ns,0.196181
orris_ce,synth_cells,57953
orris_ce,timed_endpoints,62258
orris_ce,wire_length_um,3.03366e+06
