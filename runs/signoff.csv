name,figure,value
kbd_slice,bench_idle_end_ns,5398.4
kbd_slice,bench_idle_start_ns,3046.4
kbd_slice,bench_mvectors_per_s,106.29
kbd_slice,cell_area_um2,22226.1
kbd_slice,core_area_um2,55089.3
kbd_slice,die_area_um2,57153.6
kbd_slice,excepted_endpoints,2030
kbd_slice,exceptions,13
kbd_slice,hold_slack_ns,0.01734
kbd_slice,max_delays_ns,1.176
kbd_slice,period_ns,1.176
kbd_slice,power_mw,66.5842
kbd_slice,setup_slack_ns,0.021117
kbd_slice,synth_cells,116696
kbd_slice,timed_endpoints,111320
kbd_slice,wire_length_um,835104
