name,figure,value
tvu,bench_track_interval_cycles,72
tvu,bench_window_cycles,18662
tvu,cell_area_um2,14917.2
tvu,core_area_um2,40378.8
tvu,die_area_um2,41276.1
tvu,excepted_endpoints,364
tvu,exceptions,14
tvu,hold_slack_ns,0.007528
tvu,max_delays_ns,10.941
tvu,period_ns,0.941
tvu,power_mw,68.8715
tvu,setup_slack_ns,0.022991
tvu,synth_cells,98300
tvu,timed_endpoints,66982
tvu,wire_length_um,564993
