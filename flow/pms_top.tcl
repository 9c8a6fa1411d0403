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

# placement; slices 1 and 2 in the channel beside the core's east-edge pins for them
set place_density 0.60
set placement_regions {u_slice1 u_core north u_bank1 u_slice2 u_core south u_bank2}

# scan
set scan_max_length 1000
set scan_chains_constant TOP_CHAINS
# first stages of the bridge's synchronizers and of the reset pipelines
set sync_first_stage_pattern {(\.stage1(\[\d+\])?|(part|top)_pipe\[\d+\]\[0\])\$}
# the partitions cover the bottom edge but for the west column and the east strip: the stitched chains'
# ports and the scan controls move there, beside their flops
set scan_port_reach 20

# clock tree; skew and slew in ps at the slow corner
# LVT buffers keep the tree short, so less of it is exposed to on-chip variation
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set hold_margin 10
set shift_port_hold_margin 45
# the precoder registers' clocks brought within reach of the mean register clock arrival, from which their
# port budgets count (design review P3)
set port_clock_ports {pre_*}
set port_clock_buffer BUFx4_ASAP7_75t_R
set port_clock_threshold 15
set port_clock_fanout 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set scan_enable_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
# a bank's scan_en pin loads 31 fF, and bank 3's nearest free site lies 100 um from it
set scan_enable_pin_buffer BUFx16f_ASAP7_75t_R
set scan_enable_fanout 24
# test_mode's tree too is repaired for slew with its constant lifted
set scan_constant_ports {scan_en test_mode}
# and with a fifth of each slew limit in hand, since sign-off read a wire of that tree 11% slower than the flow
set scan_repair_slew_margin 20
# and on the routed layout, wires of those trees longer than 200 um (test_mode's crossing under bank 3,
# 363 um with no row) become chains of repeaters on rows, hops of at most 150 um on a 10 um grid of row squares
set scan_tree_max_span 200
set scan_tree_span_cell BUFx4_ASAP7_75t_R
set scan_tree_span_grid 10

# global route
set layer_adjustments {M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10}

# the routed layout's repair aims above zero, because the router's extraction reads the top's clock nets
# lighter than sign-off's: the mean register clock came 39 ps later there and the core's clock pin 19 ps,
# which took 22.7 ps from the command inputs into the core
set eco_setup_margin 25

# the cells from which the leg from an input port into a partition is chosen after the routed repair, and
# the leg's hold aim: against the routed repair's setup aim of 25 ps, no hold margin, since sign-off read
# cmd_valid's leg 20 ps worse for setup and 7.5 ps better for hold than the flow (runs/026)
set partition_input_hold_aim 0
# Delay cells of every threshold voltage: the faster ones add more delay at FF for each ps they take at
# SS (HB3xp67 SLVT about 6 ps at both against 5 and 11 ps for HB2xp67 RVT, over a BUFx2 RVT), which
# cmd_valid's leg into the core needs, since its window is about 8 ps wide at sign-off (runs/029).
set partition_input_cells {
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
}

# detailed route; wall time in seconds after which the router stops and leaves its violations
set route_time_limit 1500
