source flow/settings.tcl
source flow/common.tcl

open_stage 5_scan_stitch
check_constraints
run_hooks place

# port buffers, design rules and setup
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal

# Every port keeps its buffer. Setup repair took out ten of the CSR write data buffers after the clock
# tree, and the buffer of tlp_out_credit_np here, which left those ports on logic.
set port_buffers {}
foreach port [get_ports *] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]] && [regexp {^(input|output)[0-9]+$} [get_full_name $cell]]} {
      lappend port_buffers $cell
    }
  }
}
set_dont_touch $port_buffers
puts "port buffers kept: [llength $port_buffers]"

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
