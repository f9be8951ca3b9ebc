source flow/settings.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# The VDD bumps lie at 25 + 50 k um in x and y, the VSS bumps 25 um further, and a bump feeds the M9 straps
# of its net under a 20 um square pad centred on it. The bump grid runs on past the outline and over the
# notch, so a pad that lies partly over the block feeds the straps under that part. The points go along
# each strap's centre line, 4 um apart, across the pad.
set bump_pitch 50.0
set pad_size 20.0
set point_step 4.0

read_lef $tech_lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $flow_dir/2_floorplan.def
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($scale)}]
set height [expr {[$die yMax] / double($scale)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {[$box xMin] / double($scale)}]
    set notch_y [expr {[$box yMin] / double($scale)}]
  }
}

set output [open $flow_dir/reports/bump_sources.toml w]
puts $output "\[power\]"
foreach {net offset} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $scale}] [expr {[$wire yMin] / double($scale)}] [expr {[$wire yMax] / double($scale)}]
    }
  }
  set points {}
  set half [expr {$pad_size / 2}]
  # The VSS bumps on the west and south edges have half of their pads over the block.
  set first [expr {$offset - $bump_pitch * floor(($offset + $half) / $bump_pitch)}]
  for {set x $first} {$x - $half < $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y - $half < $height} {set y [expr {$y + $bump_pitch}]} {
      if {$x - $half >= $notch_x && $y - $half >= $notch_y} continue
      set pad {}
      foreach {strap_x low high} $straps {
        if {abs($strap_x - $x) > $half} continue
        for {set along [expr {$y - $half}]} {$along <= $y + $half} {set along [expr {$along + $point_step}]} {
          if {$along >= $low && $along <= $high} {
            lappend pad [format {["M9", %.3f, %.3f]} $strap_x $along]
          }
        }
      }
      if {[llength $pad]} {
        lappend points [join $pad ", "]
      }
    }
  }
  puts $output "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $output
