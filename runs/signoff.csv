name,figure,value
orris_ce,bench_estimate_cycles,38746
orris_ce,bench_pn420_cycles,28736
orris_ce,cell_area_um2,784370
orris_ce,core_area_um2,4.73144e+06
orris_ce,die_area_um2,4.8258e+06
orris_ce,excepted_endpoints,24266
orris_ce,exceptions,13
orris_ce,hold_slack_ns,0.103463
orris_ce,max_delays_ns,10
orris_ce,period_ns,10
orris_ce,power_mw,69.2452
orris_ce,setup_slack_ns,0.018712
orris_ce,synth_cells,57680
orris_ce,timed_endpoints,62584
orris_ce,wire_length_um,3.08853e+06
orris_ce_eco2,bench_estimate_cycles,38746
orris_ce_eco2,bench_pn420_cycles,28736
orris_ce_eco2,cell_area_um2,778188
orris_ce_eco2,core_area_um2,4.73144e+06
orris_ce_eco2,die_area_um2,4.8258e+06
orris_ce_eco2,excepted_endpoints,24278
orris_ce_eco2,exceptions,13
orris_ce_eco2,hold_slack_ns,0.114467
orris_ce_eco2,max_delays_ns,10
orris_ce_eco2,period_ns,10
orris_ce_eco2,power_mw,70.0355
orris_ce_eco2,setup_slack_ns,0.130589
orris_ce_eco2,synth_cells,58328
orris_ce_eco2,timed_endpoints,62605
orris_ce_eco2,wire_length_um,3.07747e+06
