# clocks
create_clock -name clk -period 707.6 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan off
# hold scan_en and test_mode low as in operation, which closes the scan muxes, the clock gates' test enables and the reset bypass
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl

# clk ports
set outside [at_mean_arrival clk]

# bearer link
set_input_delay {*}$outside -max 283 [get_ports {bearer_valid bearer_line[*] bearer_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bearer_valid bearer_line[*] bearer_data[*]}]
set_output_delay {*}$outside -max 283 [get_ports bearer_ready]
set_output_delay {*}$outside -min 0 [get_ports bearer_ready]

# command link
set_input_delay {*}$outside -max 318 [get_ports {cmd_valid cmd_last cmd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_last cmd_data[*]}]
set_output_delay {*}$outside -max 318 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# symbol strobe
set_input_delay {*}$outside -max 248 [get_ports sym_strobe]
set_input_delay {*}$outside -min 0 [get_ports sym_strobe]

# precoder port
set_output_delay {*}$outside -max 354 [get_ports {pre_valid pre_sync pre_tone[*] pre_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pre_valid pre_sync pre_tone[*] pre_data[*]}]

# scan chains of the clk domain
set pclk_chain 135
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend chain_inputs "scan_in\[$chain\]"
  lappend chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside 0 [get_ports $chain_inputs]
set_output_delay {*}$outside 0 [get_ports $chain_outputs]

# pclk ports
set apb_outside [at_mean_arrival pclk]

# register interface
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# scan chain of the pclk domain, the last one
set_input_delay {*}$apb_outside 0 [get_ports "scan_in\[$pclk_chain\]"]
set_output_delay {*}$apb_outside 0 [get_ports "scan_out\[$pclk_chain\]"]

# scan cut
# cut the scan ports, which take a clock above only to give the cut a start, because with scan_en low no flop selects its scan input and the scan outputs are read only while shifting, where mode shift times them
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# asynchronous resets
# bound rst_n and presetn from the pin to their synchronizers' first stage by one period of the clock they enter, and drop hold, because both pins change at any time
set_max_delay 707.6 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# the APB handshake, the clk ready state and the interrupt level cross through two-flop synchronizers, and the bridge's address, data and read word are held until the handshake has passed them
# bound each direction by one period of the capturing clock, which keeps held data ahead of its synchronized qualifier, and drop hold, since the clocks have no phase relation
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 707.6 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
