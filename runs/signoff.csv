name,figure,value
csi_engine,bench_report_cycles,3000
csi_engine,cell_area_um2,13331
csi_engine,core_area_um2,39423.7
csi_engine,die_area_um2,40339.4
csi_engine,die_aspect,2
csi_engine,excepted_endpoints,16
csi_engine,exceptions,9
csi_engine,hold_slack_ns,0.008914
csi_engine,max_delays_ns,2.0345
csi_engine,period_ns,0.678168
csi_engine,power_mw,96.4544
csi_engine,setup_slack_ns,0.013257
csi_engine,synth_cells,80041
csi_engine,timed_endpoints,61877
csi_engine,wire_length_um,509704
csi_engine_compact,bench_report_cycles,3000
csi_engine_compact,cell_area_um2,13435.7
csi_engine_compact,core_area_um2,34720.8
csi_engine_compact,die_area_um2,35580.4
csi_engine_compact,die_aspect,2
csi_engine_compact,excepted_endpoints,16
csi_engine_compact,exceptions,9
csi_engine_compact,hold_slack_ns,0.008108
csi_engine_compact,max_delays_ns,1.878
csi_engine_compact,period_ns,0.626001
csi_engine_compact,power_mw,95.6237
csi_engine_compact,setup_slack_ns,0.012097
csi_engine_compact,synth_cells,76497
csi_engine_compact,timed_endpoints,62093
csi_engine_compact,wire_length_um,545831
csi_engine_compact_recovered,bench_report_cycles,3000
csi_engine_compact_recovered,cell_area_um2,13435.7
csi_engine_compact_recovered,core_area_um2,34720.8
csi_engine_compact_recovered,die_area_um2,35580.4
csi_engine_compact_recovered,die_aspect,2
csi_engine_compact_recovered,excepted_endpoints,16
csi_engine_compact_recovered,exceptions,9
csi_engine_compact_recovered,hold_slack_ns,0.008108
csi_engine_compact_recovered,max_delays_ns,1.878
csi_engine_compact_recovered,period_ns,0.626001
csi_engine_compact_recovered,power_mw,94.7972
csi_engine_compact_recovered,setup_slack_ns,0.008341
csi_engine_compact_recovered,synth_cells,76497
csi_engine_compact_recovered,timed_endpoints,62093
csi_engine_compact_recovered,wire_length_um,545831
csi_engine_eco,bench_report_cycles,3000
csi_engine_eco,cell_area_um2,13480.5
csi_engine_eco,core_area_um2,39423.7
csi_engine_eco,die_area_um2,40339.4
csi_engine_eco,die_aspect,2
csi_engine_eco,excepted_endpoints,16
csi_engine_eco,exceptions,9
csi_engine_eco,hold_slack_ns,0.008927
csi_engine_eco,max_delays_ns,2.0345
csi_engine_eco,period_ns,0.678168
csi_engine_eco,power_mw,95.8581
csi_engine_eco,setup_slack_ns,0.002024
csi_engine_eco,synth_cells,78857
csi_engine_eco,timed_endpoints,61893
csi_engine_eco,wire_length_um,512633
csi_engine_fast,bench_report_cycles,3000
csi_engine_fast,cell_area_um2,13357
csi_engine_fast,core_area_um2,39423.7
csi_engine_fast,die_area_um2,40339.4
csi_engine_fast,die_aspect,2
csi_engine_fast,excepted_endpoints,16
csi_engine_fast,exceptions,9
csi_engine_fast,hold_slack_ns,0.00997
csi_engine_fast,max_delays_ns,1.878
csi_engine_fast,period_ns,0.626001
csi_engine_fast,power_mw,95.1885
csi_engine_fast,setup_slack_ns,0.013996
csi_engine_fast,synth_cells,76497
csi_engine_fast,timed_endpoints,62093
csi_engine_fast,wire_length_um,501833
csi_engine_fast_recovered,bench_report_cycles,3000
csi_engine_fast_recovered,cell_area_um2,13357
csi_engine_fast_recovered,core_area_um2,39423.7
csi_engine_fast_recovered,die_area_um2,40339.4
csi_engine_fast_recovered,die_aspect,2
csi_engine_fast_recovered,excepted_endpoints,16
csi_engine_fast_recovered,exceptions,9
csi_engine_fast_recovered,hold_slack_ns,0.009834
csi_engine_fast_recovered,max_delays_ns,1.878
csi_engine_fast_recovered,period_ns,0.626001
csi_engine_fast_recovered,power_mw,94.4692
csi_engine_fast_recovered,setup_slack_ns,0.009366
csi_engine_fast_recovered,synth_cells,76497
csi_engine_fast_recovered,timed_endpoints,62093
csi_engine_fast_recovered,wire_length_um,501833
csi_engine_gated,bench_report_cycles,3000
csi_engine_gated,cell_area_um2,13106.7
csi_engine_gated,core_area_um2,39423.7
csi_engine_gated,die_area_um2,40339.4
csi_engine_gated,die_aspect,2
csi_engine_gated,excepted_endpoints,16
csi_engine_gated,exceptions,9
csi_engine_gated,hold_slack_ns,0.009052
csi_engine_gated,max_delays_ns,2.0345
csi_engine_gated,period_ns,0.678168
csi_engine_gated,power_mw,87.0822
csi_engine_gated,setup_slack_ns,0.013829
csi_engine_gated,synth_cells,74709
csi_engine_gated,timed_endpoints,62093
csi_engine_gated,wire_length_um,508420
csi_engine_gated_recovered,bench_report_cycles,3000
csi_engine_gated_recovered,cell_area_um2,13106.7
csi_engine_gated_recovered,core_area_um2,39423.7
csi_engine_gated_recovered,die_area_um2,40339.4
csi_engine_gated_recovered,die_aspect,2
csi_engine_gated_recovered,excepted_endpoints,16
csi_engine_gated_recovered,exceptions,9
csi_engine_gated_recovered,hold_slack_ns,0.008877
csi_engine_gated_recovered,max_delays_ns,2.0345
csi_engine_gated_recovered,period_ns,0.678168
csi_engine_gated_recovered,power_mw,86.5442
csi_engine_gated_recovered,setup_slack_ns,0.009739
csi_engine_gated_recovered,synth_cells,74709
csi_engine_gated_recovered,timed_endpoints,62093
csi_engine_gated_recovered,wire_length_um,508420
csi_engine_mended,bench_report_cycles,3000
csi_engine_mended,cell_area_um2,13504.8
csi_engine_mended,core_area_um2,34720.8
csi_engine_mended,die_area_um2,35580.4
csi_engine_mended,die_aspect,2
csi_engine_mended,excepted_endpoints,16
csi_engine_mended,exceptions,9
csi_engine_mended,hold_slack_ns,0.007871
csi_engine_mended,max_delays_ns,1.878
csi_engine_mended,period_ns,0.626001
csi_engine_mended,power_mw,95.5713
csi_engine_mended,setup_slack_ns,0.010491
csi_engine_mended,synth_cells,76739
csi_engine_mended,timed_endpoints,62093
csi_engine_mended,wire_length_um,550562
csi_engine_mended_recovered,bench_report_cycles,3000
csi_engine_mended_recovered,cell_area_um2,13504.8
csi_engine_mended_recovered,core_area_um2,34720.8
csi_engine_mended_recovered,die_area_um2,35580.4
csi_engine_mended_recovered,die_aspect,2
csi_engine_mended_recovered,excepted_endpoints,16
csi_engine_mended_recovered,exceptions,9
csi_engine_mended_recovered,hold_slack_ns,0.007867
csi_engine_mended_recovered,max_delays_ns,1.878
csi_engine_mended_recovered,period_ns,0.626001
csi_engine_mended_recovered,power_mw,94.8366
csi_engine_mended_recovered,setup_slack_ns,0.009183
csi_engine_mended_recovered,synth_cells,76739
csi_engine_mended_recovered,timed_endpoints,62093
csi_engine_mended_recovered,wire_length_um,550562
csi_engine_metal,bench_report_cycles,3000
csi_engine_metal,cell_area_um2,13480.5
csi_engine_metal,core_area_um2,39423.7
csi_engine_metal,die_area_um2,40339.4
csi_engine_metal,die_aspect,2
csi_engine_metal,excepted_endpoints,16
csi_engine_metal,exceptions,9
csi_engine_metal,hold_slack_ns,0.008927
csi_engine_metal,max_delays_ns,2.0345
csi_engine_metal,period_ns,0.678168
csi_engine_metal,power_mw,95.865
csi_engine_metal,setup_slack_ns,0.002024
csi_engine_metal,synth_cells,80022
csi_engine_metal,timed_endpoints,61893
csi_engine_metal,wire_length_um,513424
csi_engine_recovered,bench_report_cycles,3000
csi_engine_recovered,cell_area_um2,13331
csi_engine_recovered,core_area_um2,39423.7
csi_engine_recovered,die_area_um2,40339.4
csi_engine_recovered,die_aspect,2
csi_engine_recovered,excepted_endpoints,16
csi_engine_recovered,exceptions,9
csi_engine_recovered,hold_slack_ns,0.008927
csi_engine_recovered,max_delays_ns,2.0345
csi_engine_recovered,period_ns,0.678168
csi_engine_recovered,power_mw,95.8419
csi_engine_recovered,setup_slack_ns,0.002052
csi_engine_recovered,synth_cells,80041
csi_engine_recovered,timed_endpoints,61877
csi_engine_recovered,wire_length_um,509704
