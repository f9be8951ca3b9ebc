source flow/settings.tcl
source flow/common.tcl

read_kit_views $synth_corner
read_verilog $flow_dir/1_synth.v
link_design teb_bridge
read_constraints constraints/func.sdc
check_constraints
set block [ord::get_db_block]

# clock cells
# The gates, root muxes and divider buffer that the RTL instantiates keep their cells, as in synthesis.
foreach inst [$block getInsts] {
  if {[string match *.u_cell [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# synthesized area
set standard_area 0.0
set macro_area 0.0
set halo_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $macro_row_halo) * ($height + 2 * $macro_row_halo) - $width * $height}]
    set halo_area [expr {$halo_area + $macro_pin_keepout * ($height + 2 * $macro_row_halo)}]
    continue
  }
  set standard_area [expr {$standard_area + $width * $height}]
  set name [$master getName]
  regexp {^([^_]+)_(.*)$} $name -> cell suffix
  if {[dict exists $scan_flop_map $cell]} {
    set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $cell]_$suffix]
    set scan_growth [expr {$scan_growth + [microns [$scan_master getWidth]] * $height - $width * $height}]
    incr flop_count
  }
}

# scan_en tree, one buffer for each scan_enable_fanout loads at every level
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set buffer_area [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]
set buffers 0
set loads $flop_count
while {$loads > 1} {
  set loads [expr {($loads + $scan_enable_fanout - 1) / $scan_enable_fanout}]
  incr buffers $loads
}
set tree_area [expr {$buffers * $buffer_area}]

# area that placement needs
# Taps take one cell every tap_distance along each row.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_share [expr {[microns [$tap_master getWidth]] / $tap_distance}]
set placed_area [expr {$standard_area * (1.0 + $repair_growth) + $scan_growth + $tree_area}]
set free_area [expr {$placed_area / ($target_utilization - $tap_share)}]

# pin edge keep-outs
# Rows that reach into the strip beside a macro's pin edge are shortened to leave it, so that no cell, tap
# or end cap stands there.
proc keep_pin_edges_clear {} {
  global block macro_row_halo macro_pin_keepout
  set clearance [dbu [expr {$macro_row_halo + $macro_pin_keepout}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] - [dbu $macro_row_halo]}]
    set top [expr {[$box yMax] + [dbu $macro_row_halo]}]
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top} continue
      set spacing [$row getSpacing]
      lassign [$row getOrigin] x y
      set sites [$row getSiteCount]
      if {$pins_west} {
        set limit [expr {[$box xMin] - $clearance}]
        if {[$row_box xMax] <= $limit || [$row_box xMin] >= [$box xMin]} continue
        set sites [expr {($limit - $x) / $spacing}]
      } else {
        set limit [expr {[$box xMax] + $clearance}]
        if {[$row_box xMin] >= $limit || [$row_box xMax] <= [$box xMax]} continue
        set skipped [expr {($limit - $x + $spacing - 1) / $spacing}]
        set x [expr {$x + $skipped * $spacing}]
        set sites [expr {$sites - $skipped}]
      }
      set name [$row getName]
      set row_site [$row getSite]
      set orient [$row getOrient]
      odb::dbRow_destroy $row
      if {$sites > 0} {
        odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $spacing
      }
    }
  }
}

# die, core and rows
# The core is the whole die. The notch loses its rows, and so does the row whose top lies on the notch's
# south edge: the straps above stop at the notch, so that row's upper rail east of the notch corner would
# be fed from its west end alone.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set notch [list [dbu $notch_x] [dbu $notch_y]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $notch 1]} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_site [$row getSite]
  set sites [expr {([lindex $notch 0] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
}

# corner channel
# Region X's wires between its parts west and south of the notch turn below the notch's inner corner. With
# cells up to the corner, global routing left M2 edges in the column below it one track over capacity, so
# the rows there stop corner_channel_x short of the corner on either side.
set corner_channel_x 3.0
set corner_channel_y 4.32
set channel_west [dbu [expr {$notch_x - $corner_channel_x}]]
set channel_east [dbu [expr {$notch_x + $corner_channel_x}]]
set channel_south [dbu [expr {$notch_y - $corner_channel_y}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_south || [$box yMax] > [lindex $notch 1]} continue
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_site [$row getSite]
  set row_end [$box xMax]
  set east_x [expr {$origin_x + (($channel_east - $origin_x + $spacing - 1) / $spacing) * $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL \
    [expr {($channel_west - $origin_x) / $spacing}] $spacing
  if {$row_end > $east_x} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $origin_y $orient HORIZONTAL \
      [expr {($row_end - $east_x) / $spacing}] $spacing
  }
}

source flow/macros.tcl
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
keep_pin_edges_clear
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
if {$row_area < $free_area} {
  puts [format "warning: rows hold %.0f um2, placement needs %.0f at the target utilization" $row_area $free_area]
}

set outline [open $report_dir/2_floorplan_outline.txt w]
foreach {label value} [list \
    "standard cell area of the netlist" $standard_area \
    "flops to swap" $flop_count \
    "scan flop growth" $scan_growth \
    "scan_en tree" $tree_area \
    "repair growth" [expr {$standard_area * $repair_growth}] \
    "area placed" $placed_area \
    "tap share" $tap_share \
    "free area needed" $free_area \
    "row area" $row_area \
    "macro area" $macro_area \
    "die width" $die_width \
    "die height" $die_height \
    "notch corner x" $notch_x \
    "notch corner y" $notch_y] {
  puts $outline [format "%-36s %12.3f" $label $value]
}
close $outline

# notch blockage
odb::dbBlockage_create $block {*}$notch [dbu $die_width] [dbu $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}$notch [dbu $die_width] [dbu $die_height]
}

source flow/pins.tcl

# taps
# Rows around the macros keep macro_row_halo clear, and pieces too short for a tap are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

source flow/power_grid.tcl

check_supplies 1
check_macros
save_stage 2_floorplan
