source flow/settings.tcl

# The README's picture of the floorplan: macros, the notch, the four clock regions by their named cells,
# the taps and the pin edges, with the wiring left out, at 0.4 um a pixel.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set picture [file normalize [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/layout.png"}]]
read_lef $tech_lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $flow_dir/11_final.def

# tap places from the clock stage
set taps {}
set report [open $flow_dir/reports/7_cts_taps.txt]
foreach line [split [read $report] \n] {
  if {[regexp {^([RTXP])\s+([0-9.]+)\s+([0-9.]+)} $line -> tap x y]} {
    dict set taps $tap [list $x $y]
  }
}
close $report
if {[dict size $taps] != 4} {
  puts "ERROR: $flow_dir/reports/7_cts_taps.txt gives [dict size $taps] of the four taps"
  exit 1
}

# regions by the hierarchy that their registers keep
# Synthesis renames the combinational cells, so only the named cells, mostly registers, carry a colour.
set regions {
  T {green {u_tx.u_classify* u_tx.u_framer* u_tx.u_peer_state* u_tx.u_sender*} "T: TX classifier to sender"}
  R {yellow {u_tx.u_store* u_tx_crossing*} "R: retransmit store"}
  X {cyan {u_rx.* u_rx_crossing*} "X: RX path"}
  P {magenta {u_pacer* u_csr*} "P: pacer, CSR"}
}

proc draw {picture} {
  global regions taps die_width die_height notch_x notch_y
  gui::fit
  gui::set_display_controls "*" visible false
  foreach control {"Layers/*" "Instances/Macro" "Blockages/Placement" "Misc/Scale bar" "Misc/Labels" "Rulers"} {
    gui::set_display_controls $control visible true
  }
  set group 0
  set legend_y [expr {$die_height - 8.0}]
  dict for {region entry} $regions {
    lassign $entry colour patterns text
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $group
    }
    lassign [dict get $taps $region] x y
    add_label -position [list $x $y] -anchor center -color white -size 16 "+$region"
    add_label -position [list [expr {$notch_x + 6.0}] $legend_y] -anchor "left center" -color $colour -size 10 $text
    set legend_y [expr {$legend_y - 9.0}]
    incr group
  }
  select -type Inst -name u_tx.u_descriptors* -highlight $group
  add_label -position [list [expr {$notch_x + 6.0}] $legend_y] -anchor "left center" -color red -size 10 "T: descriptor store"
  add_label -position [list [expr {($notch_x + $die_width) / 2}] [expr {$notch_y + 25.0}]] -anchor center -color white -size 12 "notch: MAC/PCS"
  add_label -position [list 4.0 [expr {$notch_y + 40.0}]] -anchor "left center" -color white -size 10 "TLP egress"
  add_label -position [list 4.0 [expr {$notch_y - 40.0}]] -anchor "left center" -color white -size 10 "TLP ingress"
  add_label -position [list 4.0 $notch_y] -anchor "left center" -color white -size 10 "core_clk"
  add_label -position [list 40.0 4.0] -anchor "left center" -color white -size 10 "AXI4-Lite, cfg_clk_out, scan"
  add_label -position [list [expr {$notch_x + 3.0}] [expr {$notch_y + 42.0}]] -anchor "left center" -color white -size 10 "MAC RX"
  add_label -position [list [expr {$notch_x + 40.0}] [expr {$notch_y + 4.0}]] -anchor "left center" -color white -size 10 "MAC TX, mac_clk"
  save_image -resolution 0.4 $picture
}
gui::show "draw $picture" false
exit
