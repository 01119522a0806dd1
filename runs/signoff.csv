name,figure,value
nlpt,bench_symbols_per_cycle,16
nlpt,bench_tap_loop_cycles,29
nlpt,cell_area_um2,5530.82
nlpt,core_area_um2,107643
nlpt,die_area_um2,108531
nlpt,excepted_endpoints,2108
nlpt,exceptions,26
nlpt,hold_slack_ns,0.009386
nlpt,max_delays_ns,0.952
nlpt,period_ns,0.952
nlpt,power_mw,279.342
nlpt,setup_slack_ns,0.048357
nlpt,synth_cells,22254
nlpt,timed_endpoints,46080
nlpt,wire_length_um,645143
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
