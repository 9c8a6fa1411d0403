name,figure,value
pms_bank,bench_lanes,4
pms_bank,bench_read_cycles,8
pms_bank,bench_symbol_cycles,4096
pms_bank,cell_area_um2,6208.79
pms_bank,core_area_um2,63585.6
pms_bank,die_area_um2,65910.9
pms_bank,excepted_endpoints,0
pms_bank,exceptions,4
pms_bank,hold_slack_ns,0.011268
pms_bank,period_ns,0.7076
pms_bank,power_mw,177.789
pms_bank,setup_slack_ns,0.009481
pms_bank,synth_cells,28691
pms_bank,timed_endpoints,41974
pms_bank,wire_length_um,714736
