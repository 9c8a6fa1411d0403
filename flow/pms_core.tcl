# framer core partition

# size
set utilization 0.64
# placement grew the synthesized cells' area by 23.2% (65.1% placed with 1.20). 1.225 gives a core 282.96 um
# high, 131 steps of 2.16 um, because 1.232 rounds up to 285.12 um and breaks the die area goal
set growth 1.225
set core_width 75.0
# the frozen outline holds the core at 131 rows of 2.16 um (die area goal 23,000 um2); the RTL of commit
# 16fc656 grew the placed cells by 72 um2 and the area-derived height by one row (runs/029)
set core_height_max 282.96
set macro_halo 2.0

# staging SRAMs, stacked at the west edge beside the command pins
set sram_master fakeram_256x64

# pins by edge; crossbar buses go by the slice that they serve: bank 0 north, banks 1 and 2 east, bank 3 south
set slice_edges {top right right bottom}
set pins_west {bearer_* cmd_*}
set pins_north {clk rst strobe cfg_* stat_* event_*}
set pins_east {}
set pins_south {scan_* test_mode}
set pin_layer_horizontal M4
set pin_track_pitch 0.048
# the east edge's slice pins keep clear of the corners, where the top's routes from the north and
# south edges turn into the channel
set slice_pin_inset 8.64
set pin_layer_vertical {M3 M5}

# each slice's request valid registers stand at the edge of their pins, because with ideal clocks
# placement left them up to 97 um away, with over 160 ps of slack on their inputs
set edge_regions {
  {g_xbar*.xreq_valid\\\[0\\\]*} north 7
  {g_xbar*.xreq_valid\\\[1\\\]*} east 7
  {g_xbar*.xreq_valid\\\[2\\\]*} east 7
  {g_xbar*.xreq_valid\\\[3\\\]*} south 7
}

# the request valid registers are clocked one leaf buffer early: their 136.6 ps inside share is what the
# register and its output buffer take at the pin, before the tree's on-chip variation and skew
set advance_clock_ports {xreq_valid*}

# routing
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M6

# grid
set grid_style partition
set grid_pins M6
set strap_pitch 5.4
set sram_strap_pitch 2.16

# placement
set place_density 0.70

# scan
set scan_max_length 1000
set scan_chains_constant CORE_CHAINS
set sync_first_stage_pattern {\.stage1(\[\d+\])?\$}

# clock tree; skew and slew in ps at the slow corner
# LVT buffers keep the tree short, so less of it is exposed to on-chip variation
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set scan_enable_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set scan_enable_fanout 24

# global route; M5 and M6 carry no cell pins, so the detailed router needs less of them in reserve
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.15}

# detailed route; wall time in seconds after which the router stops and leaves its violations
set route_time_limit 1500

# ECO stage
# the settings inputs' legs, with a minimum delay of 25 ps in mode func and none in mode shift, are
# brought to the hold margin in mode shift on the routed layout where func keeps this much setup slack
set shift_hold_ports {cfg_last_tone cfg_pilot_seq stat_addr}
set shift_hold_port_setup_room 20
