name,figure,value
sisteron_lbist,bench_segment_cycles,33449
sisteron_lbist,cell_area_um2,7012.46
sisteron_lbist,core_area_um2,26958.4
sisteron_lbist,die_area_um2,27716
sisteron_lbist,die_aspect,2
sisteron_lbist,excepted_endpoints,5959
sisteron_lbist,exceptions,11
sisteron_lbist,hold_slack_ns,0.005009
sisteron_lbist,max_delays_ns,15.909
sisteron_lbist,period_ns,0.909
sisteron_lbist,power_mw,50.495
sisteron_lbist,setup_slack_ns,0.065884
sisteron_lbist,synth_cells,39413
sisteron_lbist,timed_endpoints,36002
sisteron_lbist,wire_length_um,387265
sisteron_lbist_ecc_log,bench_segment_cycles,33449
sisteron_lbist_ecc_log,cell_area_um2,7143.66
sisteron_lbist_ecc_log,core_area_um2,26958.4
sisteron_lbist_ecc_log,die_area_um2,27716
sisteron_lbist_ecc_log,die_aspect,2
sisteron_lbist_ecc_log,excepted_endpoints,6079
sisteron_lbist_ecc_log,exceptions,11
sisteron_lbist_ecc_log,hold_slack_ns,0.004552
sisteron_lbist_ecc_log,max_delays_ns,15.909
sisteron_lbist_ecc_log,period_ns,0.909
sisteron_lbist_ecc_log,power_mw,50.8013
sisteron_lbist_ecc_log,setup_slack_ns,0.012524
sisteron_lbist_ecc_log,synth_cells,39921
sisteron_lbist_ecc_log,timed_endpoints,36546
sisteron_lbist_ecc_log,wire_length_um,405630
