# mir_top scan shift mode (ps, fF)

# Clocks
# The tester drives both clock ports at 10 ns with aligned rising edges.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name clk_cfg -period 10000 -waveform {0 5000} [get_ports clk_cfg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 100 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift
# Scan shift holds the shift enable high, so the flops take their scan inputs and the clock
# gates are open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high in every test mode, so the reset synchronizers pass the reset pins.
set_case_analysis 1 [get_ports test_mode]

# Electrical limits
set_max_transition 150 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table SRAMs have only a typical view, so they take 10% wherever they are read as cells.
foreach sram [get_lib_cells -quiet */fakeregfile_128x64] {
  set_timing_derate -early 0.90 -cell_delay $sram
  set_timing_derate -late 1.10 -cell_delay $sram
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: every port outside the AXI4-Lite domain, at the tester's 2 ns
set core [at_mean_arrival clk]
set lite_ports [get_ports {cfg_* rst_cfg_n scan_in[19] scan_out[19]}]
set core_in {}
foreach port [all_inputs] {
  if {[get_name $port] in {clk clk_cfg} || $port in $lite_ports} continue
  lappend core_in $port
}
set core_out {}
foreach port [all_outputs] {
  if {$port in $lite_ports} continue
  lappend core_out $port
}
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# clk_cfg: AXI4-Lite ports, its reset and chain 19
set lite [at_mean_arrival clk_cfg]
set lite_in [get_ports -filter "direction == input" {cfg_* rst_cfg_n scan_in[19]}]
set lite_out [get_ports -filter "direction == output" {cfg_* scan_out[19]}]
set_input_delay {*}$lite -max 2000 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 2000 $lite_out
set_output_delay {*}$lite -min 0 $lite_out
