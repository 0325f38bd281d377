name,figure,value
kbd_slice,bench_idle_end_ns,5398.4
kbd_slice,bench_idle_start_ns,3046.4
kbd_slice,bench_mvectors_per_s,106.29
kbd_slice,cell_area_um2,20867.6
kbd_slice,core_area_um2,55089.3
kbd_slice,die_area_um2,57153.6
kbd_slice,excepted_endpoints,572
kbd_slice,exceptions,13
kbd_slice,hold_slack_ns,0.004673
kbd_slice,max_delays_ns,1.176
kbd_slice,period_ns,1.176
kbd_slice,power_mw,64.5916
kbd_slice,setup_slack_ns,0.02179
kbd_slice,synth_cells,117416
kbd_slice,timed_endpoints,111442
kbd_slice,wire_length_um,803375
kbd_slice_compact,bench_idle_end_ns,5398.4
kbd_slice_compact,bench_idle_start_ns,3046.4
kbd_slice_compact,bench_mvectors_per_s,106.29
kbd_slice_compact,cell_area_um2,21721.6
kbd_slice_compact,core_area_um2,46036.3
kbd_slice_compact,die_area_um2,47925.2
kbd_slice_compact,excepted_endpoints,572
kbd_slice_compact,exceptions,13
kbd_slice_compact,hold_slack_ns,0.006201
kbd_slice_compact,max_delays_ns,1.176
kbd_slice_compact,period_ns,1.176
kbd_slice_compact,power_mw,66.0579
kbd_slice_compact,setup_slack_ns,0.024149
kbd_slice_compact,synth_cells,116616
kbd_slice_compact,timed_endpoints,111430
kbd_slice_compact,wire_length_um,734555
kbd_slice_eco,bench_idle_end_ns,5398.4
kbd_slice_eco,bench_idle_start_ns,3046.4
kbd_slice_eco,bench_mvectors_per_s,106.29
kbd_slice_eco,cell_area_um2,22147.1
kbd_slice_eco,core_area_um2,55089.3
kbd_slice_eco,die_area_um2,57153.6
kbd_slice_eco,excepted_endpoints,572
kbd_slice_eco,exceptions,13
kbd_slice_eco,hold_slack_ns,0.004267
kbd_slice_eco,max_delays_ns,1.176
kbd_slice_eco,period_ns,1.176
kbd_slice_eco,power_mw,66.0546
kbd_slice_eco,setup_slack_ns,0.008836
kbd_slice_eco,synth_cells,117416
kbd_slice_eco,timed_endpoints,111442
kbd_slice_eco,wire_length_um,818215
