name,figure,value
mistley_frm,bench_cycles,11486
mistley_frm,bench_egress_words_per_kcycle,1000
mistley_frm,bench_steady_end_ns,98314
mistley_frm,bench_steady_start_ns,34954
mistley_frm,cell_area_um2,494433
mistley_frm,core_area_um2,6.08664e+06
mistley_frm,die_area_um2,6.19647e+06
mistley_frm,excepted_endpoints,140
mistley_frm,exceptions,11
mistley_frm,hold_slack_ns,0.053123
mistley_frm,max_delays_ns,39.6
mistley_frm,multicycles,5
mistley_frm,period_ns,13.2
mistley_frm,power_mw,141.553
mistley_frm,setup_slack_ns,0.426903
mistley_frm,synth_cells,40742
mistley_frm,timed_endpoints,22373
mistley_frm,wire_length_um,3.18621e+06
mistley_frm_revb,bench_cycles,11486
mistley_frm_revb,bench_egress_words_per_kcycle,1000
mistley_frm_revb,bench_steady_end_ns,98314
mistley_frm_revb,bench_steady_start_ns,34954
mistley_frm_revb,cell_area_um2,494433
mistley_frm_revb,core_area_um2,6.08664e+06
mistley_frm_revb,die_area_um2,6.19647e+06
mistley_frm_revb,eco_touched_pct,0
mistley_frm_revb,excepted_endpoints,140
mistley_frm_revb,exceptions,11
mistley_frm_revb,hold_slack_ns,0.053123
mistley_frm_revb,max_delays_ns,38.1
mistley_frm_revb,multicycles,5
mistley_frm_revb,period_ns,12.7
mistley_frm_revb,power_mw,145.308
mistley_frm_revb,setup_slack_ns,0.136586
mistley_frm_revb,synth_cells,40742
mistley_frm_revb,timed_endpoints,22373
mistley_frm_revb,wire_length_um,3.18621e+06
