# Deliberate test fault for the floorplan check: one pool macro is turned away from its channel and one
# MAC receive pin leaves the notch's west edge. It rewrites the placed DEF in place, so it runs only in a
# copy of the project, as the sign-off's fault runs do.
source flow/settings.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

set def_file [expr {[info exists ::env(FAULT_DEF)] ? $::env(FAULT_DEF) : "$flow_dir/6_place.def"}]
read_lef $tech_lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $flow_dir/6_place.def
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *u_bank0_lo* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
place_pin -pin_name {mac_rx_tdata[0]} -layer $pin_layer_vertical_edge -location {0.096 20.172} -pin_size {0.192 0.024}

write_def $def_file
