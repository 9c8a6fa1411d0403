# clock
create_clock -name clk -period 707.6 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# staging SRAMs
# the SRAM has a typical view only, so it takes 10% each way in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# scan off
# hold scan_en and test_mode low as in operation, which closes the scan muxes and the clock gates' test enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# neighbour drivers and loads
# timing views are written with sdc_for_views set, because the view would otherwise count the driver into every arc
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# bearer link, through the top's port buffers
set_input_delay {*}$outside -max 378 [get_ports {bearer_valid bearer_line[*] bearer_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bearer_valid bearer_line[*] bearer_data[*]}]
set_output_delay {*}$outside -max 353 [get_ports bearer_ready]
set_output_delay {*}$outside -min 0 [get_ports bearer_ready]

# command link, through the top's port buffers
set_input_delay {*}$outside -max 413 [get_ports {cmd_valid cmd_last cmd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_last cmd_data[*]}]
set_output_delay {*}$outside -max 388 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# crossbar requests
set_output_delay {*}$outside -max 550 [get_ports {xreq_valid[*]}]
set_output_delay {*}$outside -max 450 [get_ports {xreq_write[*] xreq_addr[*] xreq_wdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xreq_valid[*] xreq_write[*] xreq_addr[*] xreq_wdata[*]}]
set_input_delay {*}$outside -max 265 [get_ports {xreq_credit[*]}]
set_input_delay {*}$outside -min 25 [get_ports {xreq_credit[*]}]

# crossbar responses
set_input_delay {*}$outside -max 240 [get_ports {xrsp_valid[*] xrsp_tag[*] xrsp_data[*]}]
set_input_delay {*}$outside -min 25 [get_ports {xrsp_valid[*] xrsp_tag[*] xrsp_data[*]}]

# reset and strobe pipelines
set_input_delay {*}$outside -max 380 [get_ports {rst strobe}]
set_input_delay {*}$outside -min 25 [get_ports {rst strobe}]

# register file
set_input_delay {*}$outside -max 385 [get_ports {cfg_last_tone[*] cfg_pilot_seq[*] stat_addr[*]}]
set_input_delay {*}$outside -min 25 [get_ports {cfg_last_tone[*] cfg_pilot_seq[*] stat_addr[*]}]
set_output_delay {*}$outside -max 390 [get_ports {stat_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {stat_data[*]}]
set_output_delay {*}$outside -max 415 [get_ports {cfg_busy event_pulse[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_busy event_pulse[*]}]

# scan chains
# a chain end can lie anywhere in the partition, so the scan ports leave most of the cycle inside
set_input_delay {*}$outside -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
