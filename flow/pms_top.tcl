# subsystem top

# outline: height 1.6 times the width, sized by the bank stack
set aspect 1.6
set partition_gap 12.0
set east_strip 14.0
set margin 2.16
set macro_halo 1.08

# partitions: the core in the west column at mid-height, banks 0 to 3 from north to south
set core_master pms_core
set bank_master pms_bank
set bank_pattern {u_bank(\d+)}

# pins by edge; each bank's 128 bits of the precoder vector leave beside that bank
set pins_west {bearer_* cmd_*}
set pins_east {pre_*}
set pins_north {apb_* pclk presetn sym_strobe}
set pins_south {scan_* test_mode}
set pins_clock {clk rst_n}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing: M7 only over the partitions, every third M7 track kept for the chip's vectoring bus
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7
set reserved_layer M7
set reserved_period 3
set reserved_phase 2

# grid
set grid_style top
set strap_pitch 5.4
set top_strap_pitch 5.376

# placement
set place_density 0.60

# scan
set scan_max_length 1000
set scan_chains_constant TOP_CHAINS
set sync_first_stage_pattern {\.stage1(\[\d+\])?\$}
