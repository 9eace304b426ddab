name,figure,value
csi_engine,bench_report_cycles,3000
csi_engine,cell_area_um2,13410.2
csi_engine,core_area_um2,39423.7
csi_engine,die_area_um2,40339.4
csi_engine,excepted_endpoints,16
csi_engine,exceptions,9
csi_engine,hold_slack_ns,0.007843
csi_engine,max_delays_ns,2.0345
csi_engine,period_ns,0.678168
csi_engine,power_mw,96.477
csi_engine,setup_slack_ns,0.005236
csi_engine,synth_cells,80041
csi_engine,timed_endpoints,61877
csi_engine,wire_length_um,511236
