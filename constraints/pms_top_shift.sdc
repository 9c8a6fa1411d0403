# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan shift
# hold scan_en and test_mode high as while shifting, so that every flop takes its scan input, every clock gate is open and the reset pins bypass their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl

# clk ports
set outside [at_mean_arrival clk]

# scan chains of the clk domain
set pclk_chain 135
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend chain_inputs "scan_in\[$chain\]"
  lappend chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 4000 [get_ports $chain_inputs]
set_input_delay {*}$outside -min 0 [get_ports $chain_inputs]
set_output_delay {*}$outside -max 4000 [get_ports $chain_outputs]
set_output_delay {*}$outside -min 0 [get_ports $chain_outputs]

# links, strobe and precoder port
set_input_delay {*}$outside -max 4000 [get_ports {bearer_valid bearer_line[*] bearer_data[*] cmd_valid cmd_last cmd_data[*] sym_strobe}]
set_input_delay {*}$outside -min 0 [get_ports {bearer_valid bearer_line[*] bearer_data[*] cmd_valid cmd_last cmd_data[*] sym_strobe}]
set_output_delay {*}$outside -max 4000 [get_ports {bearer_ready cmd_ready pre_valid pre_sync pre_tone[*] pre_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bearer_ready cmd_ready pre_valid pre_sync pre_tone[*] pre_data[*]}]

# pclk ports
set apb_outside [at_mean_arrival pclk]

# scan chain of the pclk domain, the last one
set_input_delay {*}$apb_outside -max 4000 [get_ports "scan_in\[$pclk_chain\]"]
set_input_delay {*}$apb_outside -min 0 [get_ports "scan_in\[$pclk_chain\]"]
set_output_delay {*}$apb_outside -max 4000 [get_ports "scan_out\[$pclk_chain\]"]
set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$pclk_chain\]"]

# register interface
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# asynchronous resets
# bound rst_n and presetn by one shift period and drop hold, because with test_mode high each pin reaches its domain's registers directly and is held inactive while shifting
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# both clocks run at 100 MHz here but stay unrelated, so each direction of the bridge, ready and interrupt crossings is bounded by one period with hold dropped, as in mode func
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
