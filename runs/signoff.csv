name,figure,value
erigeron_roi,bench_cycles,164294
erigeron_roi,bench_cycles_per_bin,2
erigeron_roi,bench_cycles_per_bin_in_proposal,2
erigeron_roi,bench_frame_period_cycles,49426
erigeron_roi,bench_power_from_ns,523
erigeron_roi,bench_power_to_ns,164817
erigeron_roi,bench_slot_channels,8
erigeron_roi,bin_rate_product,16
erigeron_roi,cell_area_um2,13160.7
erigeron_roi,core_area_um2,33592.3
erigeron_roi,die_area_um2,35290.6
erigeron_roi,excepted_endpoints,1540
erigeron_roi,exceptions,14
erigeron_roi,hold_slack_ns,0.006354
erigeron_roi,max_delays_ns,1
erigeron_roi,period_ns,1
erigeron_roi,power_mw,61.2604
erigeron_roi,setup_slack_ns,0.005097
erigeron_roi,synth_cells,87136
erigeron_roi,timed_endpoints,49200
erigeron_roi,wire_length_um,488888
