name,figure,value
pms_bank,bench_lanes,4
pms_bank,bench_read_cycles,8
pms_bank,bench_symbol_cycles,4096
pms_bank,cell_area_um2,6173.94
pms_bank,core_area_um2,63585.6
pms_bank,die_area_um2,65910.9
pms_bank,excepted_endpoints,0
pms_bank,exceptions,4
pms_bank,hold_slack_ns,0.013483
pms_bank,period_ns,0.7076
pms_bank,power_mw,178.173
pms_bank,setup_slack_ns,0.015986
pms_bank,synth_cells,28691
pms_bank,timed_endpoints,41974
pms_bank,wire_length_um,718213
pms_core,bench_lanes,4
pms_core,bench_read_cycles,8
pms_core,bench_symbol_cycles,4096
pms_core,cell_area_um2,12827.3
pms_core,core_area_um2,21269.5
pms_core,die_area_um2,22835.3
pms_core,excepted_endpoints,0
pms_core,exceptions,4
pms_core,hold_slack_ns,0.002789
pms_core,period_ns,0.7076
pms_core,power_mw,38.6558
pms_core,setup_slack_ns,0.012806
pms_core,synth_cells,62298
pms_core,timed_endpoints,86616
pms_core,wire_length_um,695806
pms_top,bench_lanes,4
pms_top,bench_read_cycles,8
pms_top,bench_symbol_cycles,4096
pms_top,cell_area_um2,6826.36
pms_top,core_area_um2,369120
pms_top,die_area_um2,374562
pms_top,die_aspect,1.6
pms_top,excepted_endpoints,718
pms_top,exceptions,22
pms_top,hold_slack_ns,0.010352
pms_top,max_delays_ns,10.7076
pms_top,period_ns,0.7076
pms_top,power_mw,772.864
pms_top,setup_slack_ns,0.008689
pms_top,symbol_lane_cycles,16384
pms_top,synth_cells,31060
pms_top,timed_endpoints,41129
pms_top,wire_length_um,554857
