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
# tree, and a repair buffer that had taken the place of tlp_out_credit_np's, which left those ports on
# logic. The clock ports feed their root muxes directly, the clock stage buffers cfg_clk_out, scan_mode is
# static in every mode, and unread inputs have no net to buffer.
set port_buffers {}
set unbuffered {}
foreach port [get_ports * -filter "name != core_clk && name != mac_clk && name != scan_clk && name != scan_mode && name != cfg_clk_out"] {
  set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
  if {[get_full_name $port] in {VDD VSS} || ![llength $pins]} continue
  set buffers {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend buffers $cell
    }
  }
  if {![llength $buffers]} {
    lappend unbuffered [get_full_name $port]
  }
  lappend port_buffers {*}$buffers
}
if {[llength $unbuffered]} {
  stage_error "[llength $unbuffered] ports have no buffer: $unbuffered"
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
