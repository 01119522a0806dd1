name,figure,value
nlpt,bench_symbols_per_cycle,16
nlpt,bench_tap_loop_cycles,29
nlpt,cell_area_um2,5664.02
nlpt,core_area_um2,107643
nlpt,die_area_um2,108531
nlpt,excepted_endpoints,2104
nlpt,exceptions,26
nlpt,hold_slack_ns,0.010615
nlpt,max_delays_ns,0.952
nlpt,period_ns,0.952
nlpt,power_mw,279.892
nlpt,setup_slack_ns,0.044704
nlpt,synth_cells,22241
nlpt,timed_endpoints,46248
nlpt,wire_length_um,640782
nlpt_eco,bench_symbols_per_cycle,16
nlpt_eco,bench_tap_loop_cycles,29
nlpt_eco,cell_area_um2,5664.02
nlpt_eco,core_area_um2,107643
nlpt_eco,die_area_um2,108531
nlpt_eco,excepted_endpoints,2108
nlpt_eco,exceptions,28
nlpt_eco,hold_slack_ns,0.010615
nlpt_eco,max_delays_ns,0.952
nlpt_eco,period_ns,0.952
nlpt_eco,power_mw,279.893
nlpt_eco,setup_slack_ns,0.044704
nlpt_eco,synth_cells,22555
nlpt_eco,timed_endpoints,46252
nlpt_eco,wire_length_um,641035
nlpt_tile,bench_cycles,6025
nlpt_tile,cell_area_um2,2747.98
nlpt_tile,core_area_um2,4276.37
nlpt_tile,die_area_um2,4455
nlpt_tile,excepted_endpoints,0
nlpt_tile,exceptions,2
nlpt_tile,hold_slack_ns,0.012702
nlpt_tile,period_ns,0.952
nlpt_tile,power_mw,11.99
nlpt_tile,setup_slack_ns,0.008461
nlpt_tile,synth_cells,16330
nlpt_tile,timed_endpoints,11380
nlpt_tile,wire_length_um,94442.7
