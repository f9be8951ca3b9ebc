source flow/settings.tcl
source flow/common.tcl

open_stage 5_scan_stitch
check_constraints
run_hooks place

# port buffers, design rules and setup
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $repair_setup_margin

# legal rows
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 6_place
report_design_area > $report_dir/6_place_area.txt
check_constraints
check_supplies 1
check_macros
save_stage 6_place
write_verilog $flow_dir/6_place.v
