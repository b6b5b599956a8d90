name,figure,value
ginan_gc,bench_retired_pages_per_cycle,2.177
ginan_gc,bench_retired_pages_per_cycle_scattered,1.3
ginan_gc,cell_area_um2,26645.2
ginan_gc,core_area_um2,226564
ginan_gc,die_area_um2,228638
ginan_gc,excepted_endpoints,372
ginan_gc,exceptions,20
ginan_gc,hold_slack_ns,0.011368
ginan_gc,max_delays_ns,10.833
ginan_gc,period_ns,0.833
ginan_gc,power_mw,137.933
ginan_gc,setup_slack_ns,0.011441
ginan_gc,synth_cells,129254
ginan_gc,timed_endpoints,142678
ginan_gc,wire_length_um,3.15539e+06
ginan_gc-respin,bench_retired_pages_per_cycle,2.179
ginan_gc-respin,bench_retired_pages_per_cycle_scattered,1.3
ginan_gc-respin,cell_area_um2,26430.7
ginan_gc-respin,core_area_um2,226001
ginan_gc-respin,die_area_um2,228072
ginan_gc-respin,excepted_endpoints,372
ginan_gc-respin,exceptions,20
ginan_gc-respin,hold_slack_ns,0.010844
ginan_gc-respin,max_delays_ns,10.833
ginan_gc-respin,period_ns,0.833
ginan_gc-respin,power_mw,535.412
ginan_gc-respin,setup_slack_ns,0.008679
ginan_gc-respin,synth_cells,128655
ginan_gc-respin,timed_endpoints,142682
ginan_gc-respin,wire_length_um,3.11855e+06
ginan_slice,bench_retired_pages_per_cycle,2.177
ginan_slice,bench_retired_pages_per_cycle_scattered,1.3
ginan_slice,cell_area_um2,10646.2
ginan_slice,core_area_um2,19007.1
ginan_slice,die_area_um2,19309.8
ginan_slice,excepted_endpoints,3
ginan_slice,exceptions,4
ginan_slice,hold_slack_ns,0.01287
ginan_slice,period_ns,0.833
ginan_slice,power_mw,51.1655
ginan_slice,setup_slack_ns,0.034349
ginan_slice,synth_cells,52678
ginan_slice,timed_endpoints,60278
ginan_slice,wire_length_um,520488
