# synthesis of one level; make passes its inputs in the environment
set top       $env(SYNTH_TOP)
set out       $env(SYNTH_OUT)
set rtl_files $env(SYNTH_RTL)
set sdc       $env(SYNTH_SDC)
set threads   $env(SYNTH_THREADS)
set reports   $env(SYNTH_REPORTS)

set_thread_count $threads

# slow corner, RVT first so that the time unit is the cells' ps; macros last
foreach lib $env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# cells the flow must not get from synthesis:
# DFFHQx4 and the falling-edge flops have no rising scan twin, and
# DFFASRHQNx1 has asynchronous pins that no scan flop offers
set_dont_use $env(SYNTH_DONT_USE)

# registers stay one to one with the RTL, so that the RTL check and eqcheck pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl_files
link_design

# instantiated clock gates stay, also where their enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_netlist $out
