source flow/settings.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/6_place.def"}]
set passed 0
set failed 0

proc verdict {ok text} {
  global passed failed
  if {$ok} {
    puts "pass: $text"
    incr passed
  } else {
    puts "FAIL: $text"
    incr failed
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# views
suppress_message STA 1212
read_lef $tech_lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach flavour $flavours {
  foreach group $cell_groups {
    read_liberty [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${flavour}_${synth_corner}_nldm_*.lib*]] 0]
  }
}
foreach master $macro_masters {
  read_liberty $liberty_dir/$master.lib
}
read_def $def_file
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]

# outline and notch
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [microns [$box xMin]] [microns [$box yMin]]]
  }
}
verdict [expr {[llength $notch] == 2}] "a placement blockage fills the northeast notch"
set frozen_notch [list $notch_x $notch_y]
lassign $notch notch_x notch_y
verdict [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
  [format "die %.3f x %.3f um is the frozen %.3f x %.3f um" $width $height $die_width $die_height]
verdict [expr {[llength $notch] == 2 && abs($notch_x - [lindex $frozen_notch 0]) < 0.001 && abs($notch_y - [lindex $frozen_notch 1]) < 0.001}] \
  [format "notch corner (%s) is the frozen (%.3f, %.3f) um" [join $notch ", "] {*}$frozen_notch]
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[microns [$box xMin]] == $notch_x && [microns [$box yMin]] - $notch_y <= $row_height && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
    lappend open_layers [$layer getName]
  }
}
verdict [expr {![llength $open_layers]}] "the notch is obstructed on every routing layer (open: $open_layers)"
set rows_in_notch 0
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box xMax]] > $notch_x && [microns [$box yMax]] > $notch_y} {
    incr rows_in_notch
  }
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
verdict [expr {$rows_in_notch == 0}] "no row enters the notch ($rows_in_notch do)"

# cells
set cell_area 0.0
set cells 0
set slvt 0
set in_notch {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  # fillers of the final stage only fill what is left
  if {[$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  if {[microns [$box xMax]] > $notch_x && [microns [$box yMax]] > $notch_y} {
    lappend in_notch [$inst getName]
  }
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
verdict [expr {![llength $in_notch]}] "no cell in the notch ([llength $in_notch] are)"

# utilization of the free area, which is the area of the rows: the core less notch, macros and halos
# The outline was frozen from the target; a smaller design leaves room below it for the next change. The
# target holds the placed design: the clock tree and hold buffers come on top of it (flow/settings.tcl).
# A later database is therefore judged without the cells that are not in the placed DEF and either drive
# a clock net or are hold buffers, and its whole utilization is printed beside.
set placed_def $flow_dir/6_place.def
if {[file normalize $def_file] eq [file normalize $placed_def]} {
  set judged_area $cell_area
  set judged_text "utilization %.1f%% of %.0f um2 of rows"
} elseif {![file readable $placed_def]} {
  set judged_area -1
  set judged_text "utilization not judged, since the placed DEF $placed_def is missing"
} else {
  set placed_names {}
  set channel [open $placed_def]
  set in_components 0
  while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s+- (\S+) } $line -> name]} {
      dict set placed_names $name 1
    }
  }
  close $channel
  set later_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [dict exists $placed_names [$inst getName]]} continue
    set clock_driver [string match hold* [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }
    if {$clock_driver} {
      set box [$inst getBBox]
      set later_area [expr {$later_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
  }
  set judged_area [expr {[dict size $placed_names] ? $cell_area - $later_area : -1}]
  set judged_text [format "utilization %%.1f%%%% of %%.0f um2 of rows without %.0f um2 of clock tree and hold buffers (%.1f%%%% with them)" \
    $later_area [expr {100 * $cell_area / $row_area}]]
}
set utilization [expr {$judged_area / $row_area}]
verdict [expr {$judged_area >= 0 && $utilization <= $target_utilization + 0.02}] \
  "[format $judged_text [expr {100 * $utilization}] $row_area], at most the target of [format %.0f [expr {100 * $target_utilization}]]% and 2 points"
set share [expr {double($slvt) / $cells}]
verdict [expr {$share <= $slvt_share_max}] [format "SLVT %d of %d cells, %.1f%%, at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share_max}]]

# macros, their keep-outs and the channels at their pins
# A macro's pins lie on its west edge in R0 and MX, on its east edge in MY and R180.
proc pin_side {inst} {
  expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}
set crowded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round($macro_row_halo * [$block getDbUnitsPerMicron])}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend crowded [$inst getName]
    }
  }
}
verdict [expr {![llength $crowded]}] "no cell inside a macro's halo of $macro_row_halo um ([llength $crowded] are)"
foreach macro $macros {
  set box [$macro getBBox]
  set side [pin_side $macro]
  set edge [microns [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]]
  set gap [expr {$side eq "west" ? $edge : $width - $edge}]
  set facing ""
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    set distance [expr {$side eq "west" ? $edge - [microns [$other_box xMax]] : [microns [$other_box xMin]] - $edge}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set facing $other
    }
  }
  # A macro more than two channels away faces open rows, not a shared channel.
  if {$gap >= 2 * $macro_channel} {
    set facing ""
  }
  set name [$macro getName]
  set ok [expr {$gap >= $macro_channel - 0.001}]
  if {$facing ne ""} {
    set ok [expr {$ok && [pin_side $facing] ne $side}]
  }
  verdict $ok [format "%s (%s) has a channel of %.2f um at its %s pins%s" $name [$macro getOrient] $gap $side \
    [expr {$facing eq "" ? "" : ", shared with the mirrored [$facing getName]"}]]
}

# descriptor store clear of the strip below and west of the notch corner
# The strip is one pool mouth deep and two wide. The TX crossing and the pool's channel mouths meet there,
# and the store's registers once overflowed its horizontal edges.
set strip [list [expr {$notch_x - 2 * $pool_mouth}] [expr {$notch_y - $pool_mouth}] $notch_x $notch_y]
set store_registers 0
set store_in_strip {}
foreach inst [$block getInsts] {
  if {![string match u_tx.u_descriptors.* [$inst getName]]} continue
  incr store_registers
  set box [$inst getBBox]
  if {[microns [$box xMax]] > [lindex $strip 0] && [microns [$box xMin]] < [lindex $strip 2] &&
      [microns [$box yMax]] > [lindex $strip 1] && [microns [$box yMin]] < [lindex $strip 3]} {
    lappend store_in_strip [$inst getName]
  }
}
verdict [expr {$store_registers > 0 && ![llength $store_in_strip]}] \
  [format "no register of the descriptor store (%d) in the strip x %.2f to %.2f, y %.2f to %.2f um (%d are)" \
  $store_registers {*}[lmap index {0 2 1 3} {lindex $strip $index}] [llength $store_in_strip]]

# pool: two rows of four flush with the south and east edges, lo halves on the west channel
set pool {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram_256x64" && [regexp {u_bank(\d)_(lo|hi)} [$macro getName] -> bank half]} {
    dict set pool $half$bank $macro
  }
}
set pool_west [tcl::mathfunc::min {*}[lmap macro [dict values $pool] {microns [[$macro getBBox] xMin]}]]
verdict [expr {[dict size $pool] == 8}] "the pool has 8 macros named by bank and half"
if {[dict size $pool] == 8} {
  set bottom [lsort -unique [lmap key {lo2 lo3 hi2 hi3} {[[dict get $pool $key] getBBox] yMin}]]
  set top [lsort -unique [lmap key {lo0 lo1 hi0 hi1} {[[dict get $pool $key] getBBox] yMin}]]
  set below [microns [lindex $bottom 0]]
  verdict [expr {[llength $bottom] == 1 && [llength $top] == 1 && $below < $row_height}] \
    [format "pool rows: banks 2 and 3 on one row %.3f um above the south edge, banks 0 and 1 on one row above them" $below]
  set east [microns [[[dict get $pool hi1] getBBox] xMax]]
  verdict [expr {$width - $east < $site_width + 0.001}] [format "pool flush with the east edge (%.3f um short)" [expr {$width - $east}]]
  set mouth [expr {$notch_y - [microns [[[dict get $pool lo0] getBBox] yMax]]}]
  verdict [expr {$mouth >= $pool_mouth}] [format "channel mouths face the TX crossing %.2f um below the notch, at least %.0f" $mouth $pool_mouth]
  set lo_east [tcl::mathfunc::max {*}[lmap key {lo0 lo1 lo2 lo3} {[[dict get $pool $key] getBBox] xMax}]]
  set hi_west [tcl::mathfunc::min {*}[lmap key {hi0 hi1 hi2 hi3} {[[dict get $pool $key] getBBox] xMin}]]
  set orients [lmap key {lo0 lo1 lo2 lo3 hi0 hi1 hi2 hi3} {[dict get $pool $key] getOrient}]
  verdict [expr {$lo_east <= $hi_west && $orients eq {MY R0 MY R0 MY R0 MY R0}}] "lo halves west of hi halves, banks 0 and 2 mirrored toward banks 1 and 3 ($orients)"
}

# pins by edge
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
}
proc check_pins {pattern label test} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set wrong {}
  foreach name $names {
    lassign [pin_box $name] x0 y0 x1 y1
    if {![apply [list {x0 y0 x1 y1} $test] $x0 $y0 $x1 $y1]} {
      lappend wrong $name
    }
  }
  verdict [expr {[llength $names] && ![llength $wrong]}] "[llength $names] pins $pattern $label ([llength $wrong] elsewhere[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}])"
}
set rows_above [list tlp_out_valid tlp_out_sop tlp_out_eop tlp_out_dwen* tlp_out_data*]
set rows_below [list tlp_out_credit_* tlp_in_*]
check_pins core_clk "on the west edge at region T's north boundary" "expr {\$x0 == 0 && abs((\$y0 + \$y1) / 2 - $notch_y) < $pin_pitch}"
check_pins core_rst_n "on the west edge at region T's north boundary" "expr {\$x0 == 0 && abs((\$y0 + \$y1) / 2 - $notch_y) < $pin_pitch}"
foreach pattern $rows_above {
  check_pins $pattern "on the west edge above the core clock" "expr {\$x0 == 0 && \$y0 > $notch_y}"
}
foreach pattern $rows_below {
  check_pins $pattern "on the west edge below the core clock" "expr {\$x0 == 0 && \$y1 < $notch_y}"
}
foreach pattern {csr_* cfg_* scan_*} {
  check_pins $pattern "on the south edge, west half, short of the pool" "expr {\$y0 == 0 && \$x1 < min($width / 2, $pool_west)}"
}

# MAC pins by position: pin k at mac_pin_offset + k pitches from the notch's inner corner
proc bus_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set keyed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      if {![regexp {\[(\d+)\]$} $name -> bit]} {
        set bit -1
      }
      lappend keyed [list $bit $name]
    }
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}
foreach {edge patterns} {
  west {mac_rst_n mac_rx_tvalid mac_rx_tlast mac_rx_tuser mac_rx_tkeep* mac_rx_tdata*}
  south {mac_clk mac_tx_tvalid mac_tx_tready mac_tx_tlast mac_tx_tuser mac_tx_tkeep* mac_tx_tdata*}
} {
  set names [bus_order $patterns]
  set misplaced {}
  set index 0
  foreach name $names {
    lassign [pin_box $name] x0 y0 x1 y1
    set expected [expr {$mac_pin_offset + $index * $pin_pitch}]
    if {$edge eq "west"} {
      set ok [expr {abs($x1 - $notch_x) < 0.5 && abs(($y0 + $y1) / 2 - $notch_y - $expected) < 0.05}]
    } else {
      set ok [expr {abs($y1 - $notch_y) < 0.5 && abs(($x0 + $x1) / 2 - $notch_x - $expected) < 0.05}]
    }
    if {!$ok} {
      lappend misplaced $name
    }
    incr index
  }
  verdict [expr {[llength $names] && ![llength $misplaced]}] \
    "[llength $names] MAC pins on the notch's $edge edge in order from [lindex $names 0] at the inner corner ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}])"
}

# routing layers
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
verdict [expr {$top_signal in {M2 M3 M4 M5 M6 M7} && $top_clock in {M2 M3 M4 M5 M6 M7}}] "signal and clock routing end at $top_signal and $top_clock, at most M7"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    lappend high_pins [$bterm getName]
  }
}
verdict [expr {![llength $high_pins]}] "every signal pin on M7 or below ([llength $high_pins] above)"
# wires of signal nets, read from the DEF's NETS section
set high_wires 0
set in_nets 0
set def [open $def_file]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    incr high_wires [regexp -all {(?:ROUTED|NEW) M[89] } $line]
  }
}
close $def
verdict [expr {$high_wires == 0}] "no signal wire on M8 or M9 ($high_wires shapes)"
foreach supply {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  verdict [expr {"M8" in $layers && "M9" in $layers}] "$supply has straps on M8 and M9"
}

# scan chains
# Each chain is traced from its scan_in port through buffers and inverters to the next SI, until it
# reaches its scan_out port.
proc domain_of {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set found [[sta::sta_to_db_inst $cell] getName] 1
  }
  return $found
}
proc next_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set domains {}
foreach clock [lsort -unique $scan_chain_clocks] {
  dict set domains $clock [domain_of $clock]
}
set chained {}
for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
  set clock [lindex $scan_chain_clocks $index]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set foreign {}
  set broken ""
  set ending ""
  set previous ""
  set order_faults {}
  while {$net ne "NULL"} {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      set broken "[llength $loads] scan loads after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set ending $target
      break
    }
    set name [$target getName]
    if {[dict exists $chained $name]} {
      set broken "$name twice"
      break
    }
    dict set chained $name $index
    if {![dict exists [dict get $domains $clock] $name]} {
      lappend foreign $name
    }
    if {$previous ne "" && [string match $synchronizer_first_stage [$previous getName]] && $name ne [string map {stage1_q stage2_q} [$previous getName]]} {
      lappend order_faults [$previous getName]
    }
    set previous $target
    incr length
    set net [[$target findITerm QN] getNet]
  }
  set last [expr {$previous eq "" ? "" : [$previous getName]}]
  verdict [expr {$broken eq "" && $ending eq "scan_out\[$index\]"}] "chain $index runs from scan_in\[$index\] to [expr {$ending eq "" ? "nowhere" : $ending}] through $length flops $broken"
  verdict [expr {![llength $foreign]}] "chain $index stays on $clock ([llength $foreign] flops of other clocks)"
  verdict [expr {![string match $synchronizer_first_stage $last] && ![llength $order_faults]}] "chain $index ends on $last, and each synchronizer first stage is followed by its second"
}
set unchained {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
verdict [expr {![llength $unchained]}] "every scan flop is on a chain ([llength $unchained] are not)"

# scan_en reaches every SE through buffers alone, scan_enable_fanout loads at most a net, and no buffer of
# its tree drives nothing (buffers of an earlier tree, left behind by the stitch, would load a leaf)
set scan_enable [[$block findBTerm scan_en] getNet]
set reached {}
set widest 0
set idle_buffers {}
set pending [list $scan_enable]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      dict set reached [$inst getName] 1
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2} {
        lappend idle_buffers [$inst getName]
      } else {
        lappend pending $output
      }
    }
  }
}
set missing 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $reached [$inst getName]]} {
    incr missing
  }
}
verdict [expr {$missing == 0}] "scan_en reaches every scan flop through buffers ($missing do not)"
verdict [expr {$widest <= $scan_enable_fanout + 1}] "scan_en tree nets drive at most $widest pins"
verdict [expr {![llength $idle_buffers]}] "no scan_en tree buffer drives nothing ([llength $idle_buffers] do, such as [lindex $idle_buffers 0])"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
