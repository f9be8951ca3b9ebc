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
set outputs [all_outputs]
set_input_delay {*}$scan_edge -max $budget $inputs
set_input_delay {*}$scan_edge -min 0 $inputs
set_output_delay {*}$scan_edge -max $budget $outputs
set_output_delay {*}$scan_edge -min 0 $outputs

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have typical timing views only, so their own delays get twice the margin.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
