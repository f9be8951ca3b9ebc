proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set keyed {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name] || $name in $names} continue
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        lappend keyed [list $base $bit $name]
      } else {
        lappend keyed [list $name -1 $name]
      }
    }
    if {![llength $keyed]} {
      stage_error "no port matches $pattern"
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

proc on_track {layer_name axis value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [dbu $value]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  microns $best
}

# Pins run from start along direction (north, south or east), on the core side of an edge that faces
# side: west or south for the outline, east or north for the notch. Pins on the notch keep two track
# pitches from its obstruction, which the pin check asks for.
proc place_pin_row {names layer side at start direction} {
  global pin_pitch pin_depth
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [microns [$tech_layer getWidth]]
  set clearance [expr {2 * [microns [$tech_layer getPitch]]}]
  set step [dict get {north 1 east 1 south -1} $direction]
  set index 0
  foreach name $names {
    set along [expr {$start + $step * $index * $pin_pitch}]
    switch $side {
      west  { set location [list [expr {$at + $pin_depth / 2}] [on_track $layer y $along]] }
      east  { set location [list [expr {$at - $pin_depth / 2 - $clearance}] [on_track $layer y $along]] }
      south { set location [list [on_track $layer x $along] [expr {$at + $pin_depth / 2}]] }
      north { set location [list [on_track $layer x $along] [expr {$at - $pin_depth / 2 - $clearance}]] }
    }
    set size [expr {$side in {west east} ? [list $pin_depth $width] : [list $width $pin_depth]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# pin plan
# Pins follow the integration notes: one pitch for all, bus bits from 0 up, control pins nearest the clock
# pins, and each centre on the nearest routing track of its layer.
set vertical $pin_layer_vertical_edge
set horizontal $pin_layer_horizontal_edge

# TLP port, west edge
# The core clock and reset sit where the west edge meets region T's north boundary, the egress of region X
# runs north from them and the ingress of region T south, with the egress credits nearest region X.
place_pin_row {core_clk} $vertical west 0 [expr {$notch_y + $pin_pitch / 2}] north
place_pin_row {core_rst_n} $vertical west 0 [expr {$notch_y - $pin_pitch / 2}] south
place_pin_row [ports_in_order {tlp_out_valid tlp_out_sop tlp_out_eop tlp_out_dwen* tlp_out_data*}] \
  $vertical west 0 [expr {$notch_y + 3 * $pin_pitch / 2}] north
place_pin_row [ports_in_order {tlp_out_credit_p tlp_out_credit_np tlp_out_credit_cpl tlp_in_valid tlp_in_ready tlp_in_sop tlp_in_eop tlp_in_np_credit tlp_in_dwen* tlp_in_data*}] \
  $vertical west 0 [expr {$notch_y - 3 * $pin_pitch / 2}] south

# MAC client, inner edges of the notch
# Pin k of each edge has its centre mac_pin_offset + k pitches from the inner corner, where the MAC's
# abutting pin meets it.
place_pin_row [ports_in_order {mac_rst_n mac_rx_tvalid mac_rx_tlast mac_rx_tuser mac_rx_tkeep* mac_rx_tdata*}] \
  $vertical east $notch_x [expr {$notch_y + $mac_pin_offset}] north
place_pin_row [ports_in_order {mac_clk mac_tx_tvalid mac_tx_tready mac_tx_tlast mac_tx_tuser mac_tx_tkeep* mac_tx_tdata*}] \
  $horizontal north $notch_y [expr {$notch_x + $mac_pin_offset}] east

# AXI4-Lite, forwarded clock and test port, west half of the south edge
# The row starts east of the peer-state macros in the corner and their pin keep-out.
set south_start [expr {$state_x + $state_width + $macro_row_halo + $macro_pin_keepout + $mac_pin_offset}]
place_pin_row [ports_in_order {cfg_clk_out cfg_rst_n csr_awvalid csr_awready csr_awaddr* csr_wvalid csr_wready csr_wdata* csr_wstrb* csr_bvalid csr_bready csr_bresp* csr_arvalid csr_arready csr_araddr* csr_rvalid csr_rready csr_rdata* csr_rresp* scan_clk scan_mode scan_en scan_in* scan_out*}] \
  $horizontal south 0 $south_start east

# every port placed, and the south row short of the pool
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    stage_error "port [$bterm getName] has no place in the pin plan"
  }
}
set lowest_west [[lindex [[$block findBTerm [lindex [ports_in_order {tlp_in_data*}] end]] getBPins] 0] getBBox]
if {[microns [$lowest_west yMin]] < $state_top + $macro_row_halo} {
  stage_error "the TLP ingress pins reach down to the peer-state macros"
}
set last_south [[lindex [[$block findBTerm scan_out\[7\]] getBPins] 0] getBBox]
if {[microns [$last_south xMax]] > min($die_width / 2, $pool_x)} {
  stage_error "the south pins run past the west half or under the pool"
}
