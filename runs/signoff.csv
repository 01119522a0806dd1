name,figure,value
nlpt,bench_symbols_per_cycle,16
nlpt,bench_tap_loop_cycles,29
nlpt,cell_area_um2,5695.84
nlpt,core_area_um2,107643
nlpt,die_area_um2,108531
nlpt,excepted_endpoints,756
nlpt,exceptions,22
nlpt,hold_slack_ns,0.009744
nlpt,max_delays_ns,0.952
nlpt,period_ns,0.952
nlpt,power_mw,298.874
nlpt,setup_slack_ns,0.049787
nlpt,synth_cells,21726
nlpt,timed_endpoints,45796
nlpt,wire_length_um,614166
nlpt_tile,bench_cycles,6025
nlpt_tile,cell_area_um2,2973.42
nlpt_tile,core_area_um2,4276.37
nlpt_tile,die_area_um2,4455
nlpt_tile,excepted_endpoints,0
nlpt_tile,exceptions,2
nlpt_tile,hold_slack_ns,0.009865
nlpt_tile,period_ns,0.952
nlpt_tile,power_mw,13.1112
nlpt_tile,setup_slack_ns,0.010811
nlpt_tile,synth_cells,16330
nlpt_tile,timed_endpoints,11348
nlpt_tile,wire_length_um,103134
