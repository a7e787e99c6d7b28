# ABOMEY-IQP scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock ports at 100 MHz during shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift
# scan_en is held high for the whole shift, so every flop takes SI, every ICG passes the clock and every SRAM is
# disabled.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Subcarrier input
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports {sc_in_data[*] sc_in_valid}]
set_input_delay {*}$core -min 0 [get_ports {sc_in_data[*] sc_in_valid}]

# Precompensated output
set_output_delay {*}$core -max 450 [get_ports {iq_out_data[*] iq_out_valid}]
set_output_delay {*}$core -min 0 [get_ports {iq_out_data[*] iq_out_valid}]

# Loopback input
set_input_delay {*}$core -max 500 [get_ports {lb_in_data[*] lb_in_valid}]
set_input_delay {*}$core -min 0 [get_ports {lb_in_data[*] lb_in_valid}]

# Pass-through
set_input_delay {*}$core -max 550 [get_ports {pt_in_data[*] pt_in_valid}]
set_input_delay {*}$core -min 0 [get_ports {pt_in_data[*] pt_in_valid}]
set_output_delay {*}$core -max 550 [get_ports {pt_out_data[*] pt_out_valid}]
set_output_delay {*}$core -min 0 [get_ports {pt_out_data[*] pt_out_valid}]

# AHB-Lite, fabric reset and interrupt
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Core reset
# rst_n is asserted asynchronously and only reaches the D pin of the first synchronizer stage, so it has no clock.
# Bound its wire and skip hold, because the second stage absorbs any metastability.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan chains
# Chains 0 to 14 hold the core flops and chain 15 the fabric flops, so each scan port is timed on its own clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and hclk
# Every crossing goes through the two-flop synchronizers and the held holding registers of iqp_cdc_handshake.
# Bound each to one core period so the held data settles before its synchronized request, and skip hold,
# because the two clocks have no phase relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
