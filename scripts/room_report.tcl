source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set stage [expr {[info exists ::env(ROOM_STAGE)] ? $::env(ROOM_STAGE) : "8_global_route"}]
if {$stage ni {6_place 8_global_route}} {
  stage_error "ROOM_STAGE is $stage, not 6_place or 8_global_route"
}
set database $flow_dir/$stage.odb
if {![file readable $database]} {
  stage_error "no database $database"
}
set routed [expr {$stage eq "8_global_route"}]

# Record 012 found its 31 horizontal edges over capacity below and west of the notch's inner corner. The
# box is one pool mouth deep and twice as wide; gcells that straddle its sides count.
set strip {110.40 108.12 140.40 123.12}

if {$routed} {
  read_corner_views
}
read_db $database
set block [ord::get_db_block]
set strip_box [lmap value $strip {dbu $value}]
lassign $strip_box strip_x1 strip_y1 strip_x2 strip_y2

proc overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  expr {double($width) * $height}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc area {value} {
  expr {$value / double([$::block getDbUnitsPerMicron]) ** 2}
}

set lines {}
proc line {args} {
  global lines
  lappend lines [format {*}$args]
}

# rows
set rows [$block getRows]
if {![llength $rows]} {
  stage_error "$stage has no rows"
}
set row_area 0.0
set row_strip 0.0
foreach row $rows {
  set box [corners [$row getBBox]]
  set row_area [expr {$row_area + [overlap $box $box]}]
  set row_strip [expr {$row_strip + [overlap $box $strip_box]}]
}

# row area that placement blockages and macro halos take
set blocked 0.0
set blocked_strip 0.0
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [corners [$blockage getBBox]]
  }
}
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {$halo ne "NULL" && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach row $rows {
  set row_box [corners [$row getBBox]]
  foreach keepout $keepouts {
    set area [overlap $row_box $keepout]
    if {$area == 0} continue
    set part [list {*}[lmap index {0 1} {expr {max([lindex $row_box $index], [lindex $keepout $index])}}] \
      {*}[lmap index {2 3} {expr {min([lindex $row_box $index], [lindex $keepout $index])}}]]
    set blocked [expr {$blocked + $area}]
    set blocked_strip [expr {$blocked_strip + [overlap $part $strip_box]}]
  }
}

# placed cells by kind
foreach kind {cells taps fill} {
  set count($kind) 0
  set placed($kind) 0.0
  set placed_strip($kind) 0.0
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  switch -glob [$master getType] {
    CORE_WELLTAP { set kind taps }
    CORE_SPACER { set kind fill }
    default { set kind cells }
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [corners [$inst getBBox]]
  incr count($kind)
  set placed($kind) [expr {$placed($kind) + [overlap $box $box]}]
  set placed_strip($kind) [expr {$placed_strip($kind) + [overlap $box $strip_box]}]
}
if {$unplaced} {
  stage_error "$unplaced cells of $stage are not placed"
}
if {!$count(cells)} {
  stage_error "$stage has no placed standard cells"
}

set free [area [expr {$row_area - $blocked - $placed(cells) - $placed(taps) - $placed(fill)}]]
set free_strip [area [expr {$row_strip - $blocked_strip - $placed_strip(cells) - $placed_strip(taps) - $placed_strip(fill)}]]
line "Room at the frozen outline, %s (%s)" $stage $database
line ""
line "strip below and west of the notch corner: x %.2f to %.2f, y %.2f to %.2f um" {*}[lmap index {0 2 1 3} {lindex $strip $index}]
line ""
line "%-34s %12s %12s" "row area, um2" outline strip
line "%-34s %12.1f %12.1f" "rows" [area $row_area] [area $row_strip]
line "%-34s %12.1f %12.1f" "placement blockages and halos" [area $blocked] [area $blocked_strip]
foreach {kind label} {cells "standard cells" taps "tap cells" fill "fill cells"} {
  line "%-34s %12.1f %12.1f" "$label ($count($kind))" [area $placed($kind)] [area $placed_strip($kind)]
}
line "%-34s %12.1f %12.1f" "free" $free $free_strip
line "%-34s %11.1f%% %11.1f%%" "free share of the rows" [expr {100 * $free / [area $row_area]}] \
  [expr {$row_strip > 0 ? 100 * $free_strip / [area $row_strip] : 0}]

# horizontal gcell edges in the strip at global route
# The database is routed again as the global route stage last routed it, with the layer adjustments read
# from that stage's script.
# The gcell grid then holds, for each edge, every track of the layer as capacity, and as usage the routed
# tracks plus those lost to blockages and adjustments. Routed usage comes from the router's segments, with
# the track count of each rule found from its own totals per layer, so both parts are exact.
if {$routed} {
  set route_script [exec cat flow/route.tcl]
  set adjustments {}
  foreach {all layers name} [regexp -all -inline {set_global_routing_layer_adjustment (M\d+(?:-M\d+)?) \$(\w+)} $route_script] {
    if {![regexp "set $name (\[0-9.\]+)" $route_script -> value]} {
      stage_error "flow/route.tcl sets no $name"
    }
    lappend adjustments $layers $value
  }
  if {![llength $adjustments]} {
    stage_error "flow/route.tcl names no layers for its adjustments"
  }

  set_wire_values
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
  time_scan_paths
  set_propagated_clock [all_clocks]
  foreach {layers value} $adjustments {
    set_global_routing_layer_adjustment $layers $value
  }
  utl::teeStringBegin
  set failed [catch {global_route -allow_congestion -congestion_iterations 100 -verbose} message]
  set router_log [utl::teeStringEnd]
  if {$failed} {
    stage_error "global route failed: $message"
  }

  # the router's own totals per layer
  if {![regexp {Final congestion report:(.*?)\nTotal} $router_log -> table]} {
    stage_error "the router printed no congestion report"
  }
  foreach {all layer resource demand} [regexp -all -inline -line {^(M\d+)\s+(\d+)\s+(\d+)\s} $table] {
    dict set router_totals $layer [list $resource $demand]
  }

  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    stage_error "the router left no gcell grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set columns [llength $grid_x]
  set gcell_rows [llength $grid_y]
  lappend grid_x [[$block getDieArea] xMax]
  lappend grid_y [[$block getDieArea] yMax]

  lassign [split $signal_layers -] bottom_layer top_layer
  set tech [ord::get_db_tech]
  set horizontal {}
  for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend horizontal [$layer getName]
      if {![dict exists $router_totals [$layer getName]]} {
        stage_error "the router's congestion report has no line for [$layer getName]"
      }
    }
  }

  set wide_nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set wide_nets [$net getName] 1
    }
  }

  # routed tracks per edge, counted apart for nets of the default rule and wide ones
  set segment_file [file tempfile segment_path room_segments.txt]
  close $segment_file
  write_global_route_segments $segment_path
  set segments [open $segment_path]
  foreach layer $horizontal {
    dict set plain_total $layer 0
    dict set wide_total $layer 0
  }
  set wide 0
  while {[gets $segments text] >= 0} {
    if {[scan $text "%d %d %s %d %d %s" x1 y1 layer1 x2 y2 layer2] != 6} {
      set text [string trim $text]
      if {$text ni {( ) {}}} {
        set wide [dict exists $wide_nets $text]
      }
      continue
    }
    if {$layer1 ne $layer2 || $y1 != $y2 || $layer1 ni $horizontal} continue
    set row [lsearch -sorted -integer -bisect $grid_y $y1]
    set first [lsearch -sorted -integer -bisect $grid_x [expr {min($x1, $x2)}]]
    set last [lsearch -sorted -integer -bisect $grid_x [expr {max($x1, $x2)}]]
    set key [expr {$wide ? "wide_total" : "plain_total"}]
    dict incr $key $layer1 [expr {$last - $first}]
    for {set column $first} {$column < $last} {incr column} {
      incr edge_${key}($layer1,$column,$row)
    }
  }
  close $segments
  file delete $segment_path

  # tracks per edge of a wide net, whole and the same on every layer
  set wide_tracks {}
  foreach layer $horizontal {
    set demand [lindex [dict get $router_totals $layer] 1]
    set plain [dict get $plain_total $layer]
    set wide [dict get $wide_total $layer]
    if {!$wide} {
      if {$demand != $plain} {
        stage_error "$layer: the segments give $plain tracks, the router $demand"
      }
      continue
    }
    if {($demand - $plain) % $wide} {
      stage_error "$layer: the router's $demand tracks are no whole count of the segments' $plain and $wide"
    }
    lappend wide_tracks [expr {($demand - $plain) / $wide}]
  }
  set wide_tracks [lsort -unique $wide_tracks]
  if {[llength $wide_tracks] > 1} {
    stage_error "wide nets take $wide_tracks tracks on different layers"
  }
  if {![llength $wide_tracks]} {
    set wide_tracks 1
  }

  # Every edge of the die is summed and held to the router's own capacity and demand per layer; the
  # edges in the strip are kept. The last column has no edge to its east.
  set edges {}
  foreach layer $horizontal {
    set layer_object [$tech findLayer $layer]
    set capacity_total 0
    set usage_total 0
    for {set column 0} {$column < $columns - 1} {incr column} {
      set x1 [expr {([lindex $grid_x $column] + [lindex $grid_x $column+1]) / 2}]
      set x2 [expr {([lindex $grid_x $column+1] + [lindex $grid_x $column+2]) / 2}]
      set in_columns [expr {$x2 > $strip_x1 && $x1 < $strip_x2}]
      for {set row 0} {$row < $gcell_rows} {incr row} {
        set usage 0
        if {[info exists edge_plain_total($layer,$column,$row)]} {
          incr usage $edge_plain_total($layer,$column,$row)
        }
        if {[info exists edge_wide_total($layer,$column,$row)]} {
          incr usage [expr {$wide_tracks * $edge_wide_total($layer,$column,$row)}]
        }
        set lost [expr {round([$grid getUsage $layer_object $column $row]) - $usage}]
        if {$lost < 0} {
          stage_error "$layer edge $column,$row: the grid holds fewer tracks than the segments"
        }
        set capacity [expr {round([$grid getCapacity $layer_object $column $row]) - $lost}]
        incr capacity_total $capacity
        incr usage_total $usage
        if {$in_columns && [lindex $grid_y $row+1] > $strip_y1 && [lindex $grid_y $row] < $strip_y2} {
          lappend edges [list $layer $x1 [lindex $grid_y $row] $x2 [lindex $grid_y $row+1] $usage $capacity]
        }
      }
    }
    lassign [dict get $router_totals $layer] resource demand
    if {$capacity_total != $resource || $usage_total != $demand} {
      stage_error "$layer: the edges sum to $usage_total of $capacity_total tracks, the router reports $demand of $resource"
    }
  }
  if {![llength $edges]} {
    stage_error "no gcell edge lies in the strip"
  }

  line ""
  line "Horizontal gcell edges in the strip, from the router's gcell grid and segments after global_route"
  set listed [join [lmap {layers value} $adjustments {format "%s %.2f" $layers $value}] ", "]
  line "with the global route stage's adjustments ($listed); wide nets take %d tracks an edge." $wide_tracks
  line "Edges without a track left by blockages and adjustments are counted apart."
  line ""
  line "%-6s %6s %8s %9s %9s %7s %10s" layer edges blocked usage capacity used "at or over"
  foreach layer [concat $horizontal all] {
    set counted 0
    set closed 0
    set usage 0
    set capacity 0
    set full 0
    foreach edge $edges {
      if {$layer ne "all" && [lindex $edge 0] ne $layer} continue
      if {[lindex $edge 6] <= 0} {
        incr closed
        continue
      }
      incr counted
      incr usage [lindex $edge 5]
      incr capacity [lindex $edge 6]
      if {[lindex $edge 5] >= [lindex $edge 6]} {
        incr full
      }
    }
    line "%-6s %6d %8d %9d %9d %6.1f%% %10d" $layer $counted $closed $usage $capacity \
      [expr {$capacity ? 100.0 * $usage / $capacity : 0}] $full
  }

  set open_edges [lmap edge $edges {expr {[lindex $edge 6] > 0 ? $edge : [continue]}}]
  set ranked [lsort -command {apply {{a b} {
    set share_a [expr {double([lindex $a 5]) / [lindex $a 6]}]
    set share_b [expr {double([lindex $b 5]) / [lindex $b 6]}]
    expr {$share_a < $share_b ? 1 : $share_a > $share_b ? -1 : [lindex $b 5] - [lindex $a 5]}
  }}} $open_edges]
  line ""
  line "most used edges"
  line "%-6s %-32s %6s %9s" layer "box, um" usage capacity
  foreach edge [lrange $ranked 0 9] {
    lassign $edge layer x1 y1 x2 y2 usage capacity
    line "%-6s %-32s %6d %9d" $layer [format "(%.3f, %.3f) - (%.3f, %.3f)" [microns $x1] [microns $y1] [microns $x2] [microns $y2]] \
      $usage $capacity
  }
}

# descriptor store
# Synthesis names registers by their RTL path and the store's logic by number, so the store is found by its
# registers. The floorplan keeps them out of the strip.
set store_registers 0
set store_area 0.0
set store_strip 0.0
set store_in_strip 0
foreach inst [$block getInsts] {
  if {![string match u_tx.u_descriptors.* [$inst getName]]} continue
  set box [corners [$inst getBBox]]
  incr store_registers
  set store_area [expr {$store_area + [overlap $box $box]}]
  set in_strip [overlap $box $strip_box]
  if {$in_strip > 0} {
    incr store_in_strip
    set store_strip [expr {$store_strip + $in_strip}]
  }
}
if {!$store_registers} {
  stage_error "$stage has no register of the descriptor store (u_tx.u_descriptors)"
}
line ""
line "descriptor store (u_tx.u_descriptors): %d registers of %.1f um2, %d of them and %.1f um2 in the strip" \
  $store_registers [area $store_area] $store_in_strip [area $store_strip]

set report_file $report_dir/${stage}_room.txt
file mkdir $report_dir
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
