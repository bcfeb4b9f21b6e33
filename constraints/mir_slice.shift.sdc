# mir_slice, scan shift mode (ps, fF)

# Core clock at the tester's shift rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Shift mode holds the scan enable high throughout the pattern load and unload.
set_case_analysis 1 [get_ports scan_en]

# Every test mode holds test_mode high, which also stops the age ticks.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The table SRAM has only a typical view, so its own delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Transition limits
set_max_transition 150 [current_design]
set_max_transition -clock_path 100 [get_clocks clk]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tester budget on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set timed_in [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $timed_in
set_input_delay {*}$outside -min 0 $timed_in
set timed_out [all_outputs]
set_output_delay {*}$outside -max 2000 $timed_out
set_output_delay {*}$outside -min 0 $timed_out
