name,figure,value
hopeite,bench_bist_from_ns,45655
hopeite,bench_bist_to_ns,142555
hopeite,bench_capture_from_ns,29538
hopeite,bench_capture_to_ns,38426
hopeite,bench_fiber_cycles,10190
hopeite,cell_area_um2,1.14597e+06
hopeite,core_area_um2,5.14382e+06
hopeite,die_area_um2,8.9626e+06
hopeite,die_squareness_um,0
hopeite,excepted_endpoints,9792
hopeite,exceptions,29
hopeite,hold_slack_ns,0.031346
hopeite,max_delays_ns,8.68
hopeite,multicycles,3
hopeite,period_ns,8.68
hopeite,power_mw,103.894
hopeite,setup_slack_ns,0.016183
hopeite,synth_cells,57764
hopeite,timed_endpoints,84632
hopeite,wire_length_um,4.55059e+06
hopeite-eco,bench_bist_from_ns,45655
hopeite-eco,bench_bist_to_ns,142555
hopeite-eco,bench_capture_from_ns,29538
hopeite-eco,bench_capture_to_ns,38426
hopeite-eco,bench_fiber_cycles,10190
hopeite-eco,cell_area_um2,1.14754e+06
hopeite-eco,core_area_um2,5.14382e+06
hopeite-eco,die_area_um2,8.9626e+06
hopeite-eco,die_squareness_um,0
hopeite-eco,excepted_endpoints,9824
hopeite-eco,exceptions,29
hopeite-eco,hold_slack_ns,0.031678
hopeite-eco,max_delays_ns,8.68
hopeite-eco,multicycles,3
hopeite-eco,period_ns,8.68
hopeite-eco,power_mw,103.952
hopeite-eco,setup_slack_ns,0.016108
hopeite-eco,synth_cells,57822
hopeite-eco,timed_endpoints,84736
hopeite-eco,wire_length_um,4.56641e+06
hopeite-r2,bench_bist_from_ns,45655
hopeite-r2,bench_bist_to_ns,142555
hopeite-r2,bench_capture_from_ns,29538
hopeite-r2,bench_capture_to_ns,38426
hopeite-r2,bench_fiber_cycles,10190
hopeite-r2,cell_area_um2,1.15443e+06
hopeite-r2,core_area_um2,5.14382e+06
hopeite-r2,die_area_um2,8.9626e+06
hopeite-r2,die_squareness_um,0
hopeite-r2,excepted_endpoints,10046
hopeite-r2,exceptions,29
hopeite-r2,hold_slack_ns,0.100824
hopeite-r2,max_delays_ns,8.68
hopeite-r2,multicycles,3
hopeite-r2,period_ns,8.68
hopeite-r2,power_mw,103.331
hopeite-r2,setup_slack_ns,0.257864
hopeite-r2,synth_cells,58590
hopeite-r2,timed_endpoints,85437
hopeite-r2,wire_length_um,4.60966e+06
hopeite-r21,bench_bist_from_ns,45655
hopeite-r21,bench_bist_to_ns,142555
hopeite-r21,bench_capture_from_ns,29538
hopeite-r21,bench_capture_to_ns,38426
hopeite-r21,bench_fiber_cycles,10190
hopeite-r21,cell_area_um2,1.17682e+06
hopeite-r21,core_area_um2,5.14382e+06
hopeite-r21,die_area_um2,8.9626e+06
hopeite-r21,die_squareness_um,0
hopeite-r21,excepted_endpoints,10120
hopeite-r21,exceptions,29
hopeite-r21,hold_slack_ns,0.042489
hopeite-r21,max_delays_ns,8.68
hopeite-r21,multicycles,3
hopeite-r21,period_ns,8.68
hopeite-r21,power_mw,102.528
hopeite-r21,setup_slack_ns,0.255534
hopeite-r21,synth_cells,58628
hopeite-r21,timed_endpoints,85505
hopeite-r21,wire_length_um,4.68243e+06
