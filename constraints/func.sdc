source /opt/signoff/sdc.tcl

set core_period 888.888
set mac_period 1241.218

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
set divider_cell [get_cells -hierarchical *u_clock_control?*u_cell -filter "ref_name =~ BUFx*"]
set divider_out [get_pins -of_objects $divider_cell -filter "direction == output"]
# The divided clock starts at the divider's output buffer, the only buffer among the clock control's kit
# cells, because a clock made on the divider flop's own output stops the tree builder.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 $divider_out
set_clock_uncertainty -setup 53 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# cfg_clk forwarded to the control fabric
# The port carries cfg_clk unchanged, and the AXI4-Lite budgets count from it.
create_generated_clock -name cfg_clk_out -source $divider_out -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]
set_clock_uncertainty -setup 53 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk_out]
# The path from the divider to the port is timed as cfg_clk data, so that the port is no open end.
set_output_delay -clock cfg_clk -max 0 [get_ports cfg_clk_out]
set_output_delay -clock cfg_clk -min 0 [get_ports cfg_clk_out]

# mac_clk
create_clock -name mac_clk -period $mac_period [get_ports mac_clk]
set_clock_uncertainty -setup 37 [get_clocks mac_clk]
set_clock_uncertainty -hold 8 [get_clocks mac_clk]

# functional mode
# scan_mode low makes the root muxes pass the functional clocks and the divider
set_case_analysis 0 [get_ports scan_mode]
# scan_en low lets every regional gate follow its enable and every scan flop take its data input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# TLP ingress and egress
set core_edge [at_mean_arrival core_clk]
set tlp_inputs [get_ports tlp_* -filter "direction == input"]
set tlp_outputs [get_ports tlp_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 400 $tlp_inputs
set_input_delay {*}$core_edge -min 0 $tlp_inputs
set_output_delay {*}$core_edge -max 400 $tlp_outputs
set_output_delay {*}$core_edge -min 0 $tlp_outputs

# MAC client transmit and receive
set mac_edge [at_mean_arrival mac_clk]
set mac_inputs [get_ports {mac_tx_* mac_rx_*} -filter "direction == input"]
set mac_outputs [get_ports mac_tx_* -filter "direction == output"]
set_input_delay {*}$mac_edge -max 435 $mac_inputs
set_input_delay {*}$mac_edge -min 0 $mac_inputs
set_output_delay {*}$mac_edge -max 435 $mac_outputs
set_output_delay {*}$mac_edge -min 0 $mac_outputs

# AXI4-Lite, timed against the forwarded clock
set csr_edge [at_mean_arrival cfg_clk_out]
set csr_inputs [get_ports csr_* -filter "direction == input"]
set csr_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$csr_edge -max 980 $csr_inputs
set_input_delay {*}$csr_edge -min 0 $csr_inputs
set_output_delay {*}$csr_edge -max 980 $csr_outputs
set_output_delay {*}$csr_edge -min 0 $csr_outputs

# scan chain ends
# In functional mode the chain ends are ordinary register pins. Chains 0 to 5 run on core_clk, chain 6 on
# mac_clk and chain 7 on cfg_clk, as they are stitched.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set mac_scan [get_ports {scan_in[6] scan_out[6]}]
set cfg_scan [get_ports {scan_in[7] scan_out[7]}]
set cfg_edge [at_mean_arrival cfg_clk]
foreach {ports edge period} [list $core_scan $core_edge $core_period $mac_scan $mac_edge $mac_period $cfg_scan $cfg_edge [expr {2 * $core_period}]] {
  set budget [expr {0.30 * $period}]
  set_input_delay {*}$edge -max $budget [get_ports $ports -filter "direction == input"]
  set_input_delay {*}$edge -min 0 [get_ports $ports -filter "direction == input"]
  set_output_delay {*}$edge -max $budget [get_ports $ports -filter "direction == output"]
  set_output_delay {*}$edge -min 0 [get_ports $ports -filter "direction == output"]
}

# resets
# A reset carries no budget. A zero delay on its own clock starts its paths, so that the bound below covers
# the synchronizers' data pins as well as their clear pins.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_input_delay -clock mac_clk 0 [get_ports mac_rst_n]
set reset_ports [get_ports {core_rst_n cfg_rst_n mac_rst_n}]
# Each reset is asserted asynchronously and released by its own two-stage synchronizer, so the ports get
# a bound of one core period instead of a budget.
set_max_delay -ignore_clock_latency -from $reset_ports $core_period
# The synchronizers take any arrival of the asynchronous assertion, so no hold applies.
set_false_path -hold -from $reset_ports

# core and mac crossings
# core_clk and mac_clk are asynchronous. Every core to mac path ends in a synchronizer first stage or is
# FIFO storage read behind a synchronized Gray pointer, so it is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk] $core_period
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
# Every mac to core path ends in a synchronizer first stage or is FIFO storage read behind a synchronized
# Gray pointer, so it is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk] $core_period
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have typical timing views only, so their own delays get twice the margin.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
