name,figure,value
tvu,bench_track_interval_cycles,72
tvu,bench_window_cycles,18662
tvu,cell_area_um2,14935.8
tvu,core_area_um2,40378.8
tvu,die_area_um2,41276.1
tvu,excepted_endpoints,492
tvu,exceptions,14
tvu,hold_slack_ns,0.0052
tvu,max_delays_ns,10.941
tvu,period_ns,0.941
tvu,power_mw,68.9137
tvu,setup_slack_ns,0.012728
tvu,synth_cells,98708
tvu,timed_endpoints,67366
tvu,wire_length_um,565679
tvu-eco,bench_track_interval_cycles,72
tvu-eco,bench_window_cycles,18662
tvu-eco,cell_area_um2,15005.4
tvu-eco,core_area_um2,40378.8
tvu-eco,die_area_um2,41276.1
tvu-eco,excepted_endpoints,492
tvu-eco,exceptions,14
tvu-eco,hold_slack_ns,0.002994
tvu-eco,max_delays_ns,10.941
tvu-eco,period_ns,0.941
tvu-eco,power_mw,69.0473
tvu-eco,setup_slack_ns,0.008459
tvu-eco,synth_cells,98821
tvu-eco,timed_endpoints,67366
tvu-eco,wire_length_um,579165
