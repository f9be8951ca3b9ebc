source flow/settings.tcl

# The README's picture of the final layout: macros, signal and clock wires without the supply grid, at
# 0.4 um a pixel.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set picture [file normalize doc/layout.png]
read_lef $tech_lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $flow_dir/11_final.def

proc draw {picture} {
  gui::fit
  gui::set_display_controls "*" visible false
  foreach control {Layers/* Nets/* Instances/* "Shape Types/*" "Misc/Scale bar"} {
    gui::set_display_controls $control visible true
  }
  foreach control {"Instances/Physical/*" Nets/Power Nets/Ground} {
    gui::set_display_controls $control visible false
  }
  save_image -resolution 0.4 $picture
}
gui::show "draw $picture" false
exit
