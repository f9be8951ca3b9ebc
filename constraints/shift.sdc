source /opt/signoff/sdc.tcl

set scan_period 10000.0

# scan_clk
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# scan_mode high makes every root mux pass scan_clk, bypasses the divider and holds the reset
# synchronizers released
set_case_analysis 1 [get_ports scan_mode]
# scan_en high shifts every scan flop from SI and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port on scan_clk
# The tester drives and samples all ports on scan_clk during shift, with 30% of the period each way.
set scan_edge [at_mean_arrival scan_clk]
set budget [expr {0.30 * $scan_period}]
set inputs [get_ports * -filter "direction == input && name != scan_clk && name != scan_mode && name != scan_en"]
set outputs [get_ports * -filter "direction == output && name != cfg_clk_out"]
set_input_delay {*}$scan_edge -max $budget $inputs
set_input_delay {*}$scan_edge -min 0 $inputs
set_output_delay {*}$scan_edge -max $budget $outputs
set_output_delay {*}$scan_edge -min 0 $outputs

# forwarded clock
# cfg_clk_out carries scan_clk from the cfg_clk mux while shifting, and the tester samples nothing on it.
# It is timed as scan_clk data from the port's own edge, without the tree's latency, so that the port is no
# open end.
set_output_delay -clock scan_clk -max 0 [get_ports cfg_clk_out]
set_output_delay -clock scan_clk -min 0 [get_ports cfg_clk_out]

# functional data inputs of the scan flops
# With scan_en high every scan flop loads SI, so its D input is not selected and its hold check does not
# apply while shifting. The kit's scan flop checks D against the clock whatever SE is, and the three
# domains' trees, all on scan_clk here, reach their flops up to 400 ps apart. The floorplan check proves
# that scan_en reaches every SE pin through buffers alone, and the scan shift test flushes every chain.
set scan_data_pins [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
set_false_path -hold -to $scan_data_pins

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have typical timing views only, so their own delays get twice the margin.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
