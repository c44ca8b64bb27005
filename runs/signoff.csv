name,figure,value
tcon_od,bench_latency_cycles,6
tcon_od,bench_measure_end_ns,533282
tcon_od,bench_measure_start_ns,135343
tcon_od,bench_pixels_per_clock,2
tcon_od,cell_area_um2,1.62719e+06
tcon_od,core_area_um2,4.18009e+06
tcon_od,die_area_um2,4.31462e+06
tcon_od,excepted_endpoints,1732
tcon_od,exceptions,25
tcon_od,hold_slack_ns,0.058229
tcon_od,max_delays_ns,6
tcon_od,multicycles,3
tcon_od,period_ns,6.734
tcon_od,power_mw,88.0093
tcon_od,setup_slack_ns,-0.130927
tcon_od,synth_cells,48554
tcon_od,timed_endpoints,60358
tcon_od,wire_length_um,6.1204e+06
