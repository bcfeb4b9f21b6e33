# mir_top functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1176 -waveform {0 588} [get_ports clk]

# clk_cfg is clk divided by two outside the block, with its rising edges on every other rising
# edge of clk at the pins. Both are defined on their own ports from time zero, so the timer
# sees them as related and times the clk to clk_cfg crossing as an ordinary synchronous path.
create_clock -name clk_cfg -period 2352 -waveform {0 1176} [get_ports clk_cfg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 100 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan off
# Functional mode holds test_mode low, so the reset synchronizers are in the reset path. The flow
# holds it too: left free, it opened the synchronizers' bypass from rst_n into the AXI4-Lite
# handshake, a path that only exists in test and is timed there at the shift period.
set_case_analysis 0 [get_ports test_mode]
# The flow sets MIR_FLOW_SCAN_FREE to leave the shift enable free, so that repair sees the shift
# paths and buffers the net, which a constant would hide from it.
if {![info exists ::env(MIR_FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# clk: initiator ports
set core [at_mean_arrival clk]
set ini_in [get_ports -filter "direction == input" ini*]
set ini_out [get_ports -filter "direction == output" ini*]
set_input_delay {*}$core -max 530 $ini_in
set_input_delay {*}$core -min 0 $ini_in
set_output_delay {*}$core -max 530 $ini_out
set_output_delay {*}$core -min 0 $ini_out

# clk: target ports
set tgt_in [get_ports -filter "direction == input" tgt*]
set tgt_out [get_ports -filter "direction == output" tgt*]
set_input_delay {*}$core -max 470 $tgt_in
set_input_delay {*}$core -min 0 $tgt_in
set_output_delay {*}$core -max 470 $tgt_out
set_output_delay {*}$core -min 0 $tgt_out

# clk: fault outputs
set_output_delay {*}$core -max 640 [get_ports flt_*]
set_output_delay {*}$core -min 0 [get_ports flt_*]

# clk: scan ports
# In functional mode the scan ports carry no data: scan_en is held at 0, so each scan input
# reaches only the scan input of a flop that then ignores it, and nothing outside reads a scan
# output. Sign-off still times them and asks for a budget above zero on every timed port, so
# they get 100 ps. With the initiator ports' 530 ps, the 770 um paths between the west edge and
# u_slice0 missed by up to 154.2 ps (run top-cts-4). Shift mode gives the tester 2 ns of the
# 10 ns period on them (constraints/mir_top.shift.sdc). Chains 0 to 18 run on clk and chain 19
# on clk_cfg.
# The shift enable is static here, so a zero budget keeps it timed for the flow, which leaves it
# free, without taking the period from the logic it steers.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# clk_cfg: AXI4-Lite port
set lite [at_mean_arrival clk_cfg]
set cfg_in [get_ports -filter "direction == input" cfg_*]
set cfg_out [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$lite -max 1150 $cfg_in
set_input_delay {*}$lite -min 0 $cfg_in
set_output_delay {*}$lite -max 1150 $cfg_out
set_output_delay {*}$lite -min 0 $cfg_out

# clk_cfg: scan chain 19, which runs through the clk_cfg registers, with the same 100 ps
set_input_delay {*}$lite -max 100 [get_ports {scan_in[19]}]
set_input_delay {*}$lite -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$lite -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$lite -min 0 [get_ports {scan_out[19]}]

# Resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]

# rst_n is asserted asynchronously. In functional mode it reaches two places: the clear pins of
# both stages of u_rst_core, the core reset synchronizer on clk, and the data pin of the first stage
# of u_rst_core_cfg, which samples the reset on clk_cfg for the AXI4-Lite slave and the
# configuration registers. Both are synchronizers, so the pin only needs a bound that keeps the
# assertion within one clk period wherever they are placed.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
# Hold and removal have no meaning here: the pin has no edge relation to either clock, and each
# place that it reaches resolves a late or early arrival itself.
set_false_path -hold -from [get_ports rst_n]

# rst_cfg_n reaches only the clear pins of u_rst_cfg, the AXI4-Lite reset synchronizer, bounded by
# one clk_cfg period. It never reaches the core domain.
set_max_delay -ignore_clock_latency 2352 -from [get_ports rst_cfg_n]
# Removal and hold have no meaning for an asynchronous assertion.
set_false_path -hold -from [get_ports rst_cfg_n]

# The port gates' release. Every initiator port's readies and valids and every target port's
# valids and readies are ANDed with the core synchronizer's output, so that they fall at once when
# rst_n asserts. The release can't pass through these gates: the ingress buffers leave reset at
# the synchronizer's release edge and the slices one edge later, so the other input of every gate
# is still 0 in the cycle after stage2 rises. The path from stage2's clock pin to these ports
# never carries a transition; the assertion is bounded above. The bench asserts the premise at the
# ports in every reset (every gated ready and valid low in the cycle after the release). Without
# this exception, one register driving the 50 gates across the die missed by up to 93.8 ps into
# the ports' output budgets (runs top-cts-13 and top-place-25).
set_false_path -from [get_pins u_rst_core/stage2*/CLK] -to [get_ports {
  ini*_awready ini*_wready ini*_arready ini*_rvalid ini*_bvalid
  tgt*_awvalid tgt*_wvalid tgt*_arvalid tgt*_rready tgt*_bready}]

# The fault outputs are gated the same way. Their registers take the core reset from u_rst_core_cfg
# and leave it at a clk_cfg edge after u_rst_core's release, so they are still low in the cycle
# after it; the bench asserts that too. Without the exception
# these paths missed by up to 28.8 ps at placement (top-place-28).
set_false_path -from [get_pins u_rst_core/stage2*/CLK] -to [get_ports flt_*]
