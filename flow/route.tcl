source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

# ROUTE_STEP global routes the tree's database and stops, so that the global route is judged first;
# detailed goes on from the saved global route; both does the two in one session.
set route_step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "both"}]
if {$route_step ni {global detailed both}} {
  stage_error "ROUTE_STEP is $route_step, not global, detailed or both"
}

read_corner_views
read_db $flow_dir/[expr {$route_step eq "detailed" ? "8_global_route" : "7_cts"}].odb
set_wire_values
set ::clock_tree_built 1

# Shift mode gets a scene at each corner beside the functional ones, so that one hold repair mends both
# modes and a buffer serves every scene whose path it lengthens.
set_mode func
set_mode shift
dict for {corner kit_corner} $corner_views {
  define_scene shift_$corner -mode shift -liberty [kit_liberty_files $kit_corner]
}
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
set_mode func
read_constraints constraints/func.sdc
time_scan_paths
set_propagated_clock [all_clocks]
run_hooks route

# global route
# M2 to M4 keep a fifth of their tracks for cell and macro pin access and for detailed routing. With a
# quarter, as the kit's flow keeps, three placements of the present RTL each left one or two edges one
# track over at scattered places, with 0.7% of the die above what detailed routing can fill, and none
# with a fifth. M5 to M7 reach no pin, so they keep less. At the first global route of this floorplan
# with a quarter on every layer, 19 of the 22 edges left over capacity were M6 edges over or beside a
# macro, where M6 is the one horizontal layer, each short of one track, with 28% of all tracks in use.
# M6 is the one horizontal layer over the macros, which block M1 to M4, so it carries every east-west wire
# over the pool and keeps a tenth: after the scan_en tree lost its stray buffers, global route left one M6
# edge above the pool's channel short of one track, with M6 at 31% of its tracks over the outline.
set lower_layer_adjustment 0.20
set upper_layer_adjustment 0.15
set horizontal_over_macros_adjustment 0.10
# hold that the AXI4-Lite inputs' paths keep in every scene at global route: the stage's repair margin and
# 10 ps for the change from global-route estimates to extracted wires
set port_hold_keep_margin 15.0
if {$route_step ne "detailed"} {
  set_global_routing_layer_adjustment M2-M4 $lower_layer_adjustment
  set_global_routing_layer_adjustment M5 $upper_layer_adjustment
  set_global_routing_layer_adjustment M6 $horizontal_over_macros_adjustment
  set_global_routing_layer_adjustment M7 $upper_layer_adjustment
  global_route -allow_congestion
  estimate_parasitics -global_routing
  report_stage_timing 8_global_route_before_repair

  # repair on the global routes
  repair_design
  repair_timing -setup -setup_margin $repair_setup_margin
  repair_timing -hold -hold_margin 5
  trim_port_hold_buffers csr_* $port_hold_keep_margin
  detailed_placement
  check_placement -verbose

  # The repaired design is routed again whole, which takes seconds and leaves fewer tracks over than an
  # incremental update. That route is judged and kept: the congestion report lists each gcell edge over its
  # capacity, and the stage fails on any. The rounds get a bound, since without one the router ends them
  # early once each edge over its adjusted capacity still has free tracks.
  file delete $report_dir/8_global_route_congestion.rpt
  global_route -allow_congestion -congestion_iterations 100 -verbose -congestion_report_file $report_dir/8_global_route_congestion.rpt
  set overflow 0
  if {[file exists $report_dir/8_global_route_congestion.rpt]} {
    set overflow [regexp -all -line {^violation type} [exec cat $report_dir/8_global_route_congestion.rpt]]
  }
  puts "global route overflow: $overflow gcell edges"
  estimate_parasitics -global_routing
  report_stage_timing 8_global_route
  global_connect
  save_stage 8_global_route
  exec env QT_QPA_PLATFORM=offscreen FINISH_PICTURE=8_global_route openroad -no_splash -no_init -exit flow/finish.tcl >@ stdout 2>@ stderr
  if {$overflow} {
    stage_error "global route leaves $overflow gcell edges over capacity, see $report_dir/8_global_route_congestion.rpt"
  }
  if {$route_step eq "global"} {
    exit
  }
}

# detailed route
set layers [split $signal_layers -]
detailed_route -output_drc $report_dir/9_route_drc.rpt -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers 1] -verbose 1
# ASAP7's technology LEF has no antenna rules, so this check finds nothing; it runs to show that.
check_antennas -report_file $report_dir/9_route_antennas.rpt
global_connect
save_stage 9_route

# timing on extracted wires, after the save, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/9_route.spef
read_spef $flow_dir/9_route.spef
report_stage_timing 9_route
