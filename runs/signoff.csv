name,figure,value
cfe_slice,bench_cycles,22785
cfe_slice,bench_factorizations_per_us,98.3
cfe_slice,bench_fill_subcarriers,363
cfe_slice,bench_records_lost_in_resets,153
cfe_slice,bench_steady_end_ns,20599.3
cfe_slice,bench_steady_start_ns,4974.4
cfe_slice,cell_area_um2,7771.14
cfe_slice,core_area_um2,16493.3
cfe_slice,die_area_um2,17068.5
cfe_slice,excepted_endpoints,0
cfe_slice,exceptions,1
cfe_slice,hold_slack_ns,0.008937
cfe_slice,period_ns,1.01725
cfe_slice,power_mw,74.2285
cfe_slice,setup_slack_ns,0.064583
cfe_slice,synth_cells,37502
cfe_slice,timed_endpoints,56613
cfe_slice,wire_length_um,244831
cfe_slice-eco,bench_cycles,22785
cfe_slice-eco,bench_factorizations_per_us,101.38
cfe_slice-eco,bench_fill_subcarriers,363
cfe_slice-eco,bench_records_lost_in_resets,153
cfe_slice-eco,bench_steady_end_ns,19975.2
cfe_slice-eco,bench_steady_start_ns,4823.6
cfe_slice-eco,cell_area_um2,7771.14
cfe_slice-eco,core_area_um2,16493.3
cfe_slice-eco,die_area_um2,17068.5
cfe_slice-eco,excepted_endpoints,0
cfe_slice-eco,exceptions,1
cfe_slice-eco,hold_slack_ns,0.008937
cfe_slice-eco,period_ns,0.98643
cfe_slice-eco,power_mw,75.7722
cfe_slice-eco,setup_slack_ns,0.033763
cfe_slice-eco,synth_cells,37502
cfe_slice-eco,timed_endpoints,56613
cfe_slice-eco,wire_length_um,244831
cfe_top,bench_cycles,22785
cfe_top,bench_factorizations_per_us,98.3
cfe_top,bench_fill_subcarriers,363
cfe_top,bench_records_lost_in_resets,153
cfe_top,bench_steady_end_ns,20599.3
cfe_top,bench_steady_start_ns,4974.4
cfe_top,cell_area_um2,3756.96
cfe_top,core_area_um2,99530.3
cfe_top,die_area_um2,101000
cfe_top,excepted_endpoints,0
cfe_top,exceptions,1
cfe_top,hold_slack_ns,0.010117
cfe_top,period_ns,1.01725
cfe_top,power_mw,370.352
cfe_top,setup_slack_ns,0.036553
cfe_top,synth_cells,11912
cfe_top,timed_endpoints,32924
cfe_top,wire_length_um,329572
cfe_top-eco,bench_cycles,22785
cfe_top-eco,bench_factorizations_per_us,101.38
cfe_top-eco,bench_fill_subcarriers,363
cfe_top-eco,bench_records_lost_in_resets,153
cfe_top-eco,bench_steady_end_ns,19975.2
cfe_top-eco,bench_steady_start_ns,4823.6
cfe_top-eco,cell_area_um2,3756.96
cfe_top-eco,core_area_um2,99530.3
cfe_top-eco,die_area_um2,101000
cfe_top-eco,excepted_endpoints,0
cfe_top-eco,exceptions,1
cfe_top-eco,hold_slack_ns,0.010117
cfe_top-eco,period_ns,0.98643
cfe_top-eco,power_mw,377.917
cfe_top-eco,setup_slack_ns,0.021143
cfe_top-eco,synth_cells,11912
cfe_top-eco,timed_endpoints,32924
cfe_top-eco,wire_length_um,329572
cfe_top-r13,bench_cycles,22785
cfe_top-r13,bench_factorizations_per_us,98.3
cfe_top-r13,bench_fill_subcarriers,363
cfe_top-r13,bench_records_lost_in_resets,153
cfe_top-r13,bench_steady_end_ns,20599.3
cfe_top-r13,bench_steady_start_ns,4974.4
cfe_top-r13,cell_area_um2,3756.96
cfe_top-r13,core_area_um2,99530.3
cfe_top-r13,die_area_um2,101000
cfe_top-r13,excepted_endpoints,0
cfe_top-r13,exceptions,1
cfe_top-r13,hold_slack_ns,0.010117
cfe_top-r13,period_ns,1.01725
cfe_top-r13,power_mw,370.354
cfe_top-r13,setup_slack_ns,0.032517
cfe_top-r13,synth_cells,12036
cfe_top-r13,timed_endpoints,32924
cfe_top-r13,wire_length_um,330089
cfe_top-r13-eco,bench_cycles,22785
cfe_top-r13-eco,bench_factorizations_per_us,101.38
cfe_top-r13-eco,bench_fill_subcarriers,363
cfe_top-r13-eco,bench_records_lost_in_resets,153
cfe_top-r13-eco,bench_steady_end_ns,19975.2
cfe_top-r13-eco,bench_steady_start_ns,4823.6
cfe_top-r13-eco,cell_area_um2,3756.96
cfe_top-r13-eco,core_area_um2,99530.3
cfe_top-r13-eco,die_area_um2,101000
cfe_top-r13-eco,excepted_endpoints,0
cfe_top-r13-eco,exceptions,1
cfe_top-r13-eco,hold_slack_ns,0.010117
cfe_top-r13-eco,period_ns,0.98643
cfe_top-r13-eco,power_mw,377.92
cfe_top-r13-eco,setup_slack_ns,0.013321
cfe_top-r13-eco,synth_cells,12036
cfe_top-r13-eco,timed_endpoints,32924
cfe_top-r13-eco,wire_length_um,330088
cfe_top-r13-eco-share,bench_cycles,22785
cfe_top-r13-eco-share,bench_factorizations_per_us,101.38
cfe_top-r13-eco-share,bench_fill_subcarriers,363
cfe_top-r13-eco-share,bench_records_lost_in_resets,153
cfe_top-r13-eco-share,bench_steady_end_ns,19975.2
cfe_top-r13-eco-share,bench_steady_start_ns,4823.6
cfe_top-r13-eco-share,cell_area_um2,3756.96
cfe_top-r13-eco-share,changed_cell_pct,0
cfe_top-r13-eco-share,core_area_um2,99530.3
cfe_top-r13-eco-share,die_area_um2,101000
cfe_top-r13-eco-share,excepted_endpoints,0
cfe_top-r13-eco-share,exceptions,1
cfe_top-r13-eco-share,hold_slack_ns,0.010117
cfe_top-r13-eco-share,period_ns,0.98643
cfe_top-r13-eco-share,power_mw,377.92
cfe_top-r13-eco-share,setup_slack_ns,0.013321
cfe_top-r13-eco-share,synth_cells,12036
cfe_top-r13-eco-share,timed_endpoints,32924
cfe_top-r13-eco-share,wire_length_um,330088
