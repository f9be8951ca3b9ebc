source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

read_corner_views
read_db $flow_dir/6_place.odb
read_constraints constraints/func.sdc
set_wire_values
check_constraints
# The tree builder's options beyond OpenROAD's, such as a bound on skew, come from the stage's hook.
set tree_options {}
run_hooks cts
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The plan's latencies are SS figures midway between the early and late arrival, as the port budgets count them.
proc pin_latency {clock pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    stage_error "$clock has no rising edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean_latency {clock pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_latency $clock $pin]}]
  }
  expr {$total / max([llength $pins], 1)}
}

# 200 pins spread over a tree place its mean well enough
proc sample {pins} {
  set step [expr {max(1, [llength $pins] / 200)}]
  set picked {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend picked [lindex $pins $index]
  }
  return $picked
}

proc output_pin {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

proc clock_pin {cell} {
  get_pins -of_objects $cell -filter "lib_pin_name == CLK"
}

proc driven_net {cell} {
  get_nets -of_objects [output_pin $cell]
}

proc net_loads {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

proc net_driver {net} {
  get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]
}

proc is_repeater {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}
}

# register and macro clock pins below a net, through the buffers and inverters of its tree
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach pin [net_loads $current] {
        set cell [get_cells -of_objects $pin]
        if {[is_repeater $cell]} {
          lappend next [driven_net $cell]
        } else {
          lappend sinks $pin
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# nets of a tree that drive sinks, with the place of their driver
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      set leaf 0
      foreach pin [net_loads $current] {
        set cell [get_cells -of_objects $pin]
        if {[is_repeater $cell]} {
          lappend next [driven_net $cell]
        } else {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves [list $current {*}[cell_center [net_driver $current]]]
      }
    }
    set nets $next
  }
  return $leaves
}

proc cell_center {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [cell_center [get_cells -of_objects $pin]] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# places that cells can take: inside the die, outside the notch and clear of the macros and their halos
set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
lassign [find_notch] notch_x notch_y
set clearance 2.0
set blocked [list [list [expr {[microns $notch_x] - $clearance}] [expr {[microns $notch_y] - $clearance}] $die_width $die_height]]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {$macro_row_halo + $clearance}]
  lappend blocked [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
    [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
}

proc is_free {x y} {
  global blocked die_width die_height clearance
  if {$x < $clearance || $y < $clearance || $x > $die_width - $clearance || $y > $die_height - $clearance} {
    return 0
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# the free place nearest to a wanted one, searched on rings of growing radius
proc free_spot {x y} {
  for {set radius 0.0} {$radius < 100.0} {set radius [expr {$radius + 1.0}]} {
    set steps [expr {max(1, int(8 * $radius))}]
    for {set step 0} {$step < $steps} {incr step} {
      set angle [expr {2 * 3.14159265 * $step / $steps}]
      set spot_x [expr {$x + $radius * cos($angle)}]
      set spot_y [expr {$y + $radius * sin($angle)}]
      if {[is_free $spot_x $spot_y]} {
        return [list $spot_x $spot_y]
      }
    }
  }
  stage_error "no free place near $x $y"
}

proc move_cell {inst x y} {
  global site_width row_height
  $inst setLocation [dbu [expr {$site_width * round($x / $site_width)}]] [dbu [expr {$row_height * floor($y / $row_height)}]]
  $inst setPlacementStatus PLACED
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  move_cell $inst {*}[free_spot $x $y]
  return $inst
}

# Trunk nets are twice as wide, for half the resistance, and twice as far from their neighbours. The nets
# that the stage makes end in _net, since a net may not share its name with a cell in the netlist.
create_ndr -name clock_trunk -width *2 -spacing *2
proc new_trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net $name
  return $net
}

# the net that a trunk chain ends in
proc tap_net {tap} {
  global trunk
  [[lindex [dict get $trunk $tap] end] findITerm Y] getNet
}

proc tap_pins {tap} {
  global taps
  lmap gate [dict get $taps $tap] {clock_pin $gate}
}

proc report_tap_latencies {file} {
  global taps trunk divider tap_latency tap_places tap_offsets divider_place
  set report [open $file w]
  puts $report [format "%-4s %8s %8s %10s %12s %12s  %s" tap x y "sinks um" "planned ps" "latency ps" buffers]
  dict for {tap chain} $trunk {
    if {$tap eq "D"} {
      set pins [list [clock_pin $divider]]
      set planned -
      set offset -
      lassign $divider_place x y
    } else {
      set pins [tap_pins $tap]
      set planned [format %.0f $tap_latency]
      set offset [format %.1f [dict get $tap_offsets $tap]]
      lassign [dict get $tap_places $tap] x y
    }
    puts $report [format "%-4s %8.1f %8.1f %10s %12s %12.1f  %s" $tap $x $y $offset $planned [mean_latency core_clk $pins] \
      [join [lmap inst $chain {[$inst getMaster] getName}] " "]]
  }
  close $report
  puts [exec cat $file]
}

proc report_tree_latencies {file} {
  global trees
  set report [open $file w]
  puts $report [format "%-14s %-10s %7s %9s %9s %9s" tree clock sinks "mean ps" "min ps" "max ps"]
  dict for {name tree} $trees {
    lassign $tree clock net
    set sinks [tree_sinks $net]
    set latencies [lmap pin $sinks {pin_latency $clock $pin}]
    puts $report [format "%-14s %-10s %7d %9.1f %9.1f %9.1f" $name $clock [llength $sinks] \
      [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  }
  close $report
  puts [exec cat $file]
}

# root, gates and taps
# The root mux is the one load of the core_clk port. Its clock gates are the ICG cells on its output, and
# each one's name tells its tap.
set root_mux [get_cells -of_objects [net_loads [get_nets -of_objects [get_ports core_clk]]]]
if {[llength $root_mux] != 1} {
  stage_error "core_clk does not drive one root mux"
}
set root_net [driven_net $root_mux]
set taps {}
set root_sinks {}
foreach pin [net_loads $root_net] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    if {![regexp {u_(gate|free)_([a-z])\.} [get_full_name $cell] -> kind tap]} {
      stage_error "clock gate [get_full_name $cell] names no tap"
    }
    dict lappend taps [string toupper $tap] $cell
  } else {
    lappend root_sinks $pin
  }
}
foreach {tap count} {R 2 T 2 X 2 P 1} {
  if {![dict exists $taps $tap] || [llength [dict get $taps $tap]] != $count} {
    stage_error "tap $tap has not $count clock gates on the root"
  }
}

# divider and mac root
# cfg_clk starts at the buffer behind the divider register, which an inverter may precede, and feeds the
# cfg_clk mux.
set divider_buffer [get_cells -of_objects [get_property [get_clocks cfg_clk] sources]]
set divider_path [list $divider_buffer]
set divider [net_driver [get_nets -of_objects [get_pins -of_objects $divider_buffer -filter "direction == input"]]]
while {[is_repeater $divider]} {
  lappend divider_path $divider
  set divider [net_driver [get_nets -of_objects [get_pins -of_objects $divider -filter "direction == input"]]]
}
if {[get_full_name $divider] ni [lmap pin $root_sinks {get_full_name [get_cells -of_objects $pin]}]} {
  stage_error "the cfg_clk divider [get_full_name $divider] is not clocked by the root"
}
set cfg_mux [get_cells -of_objects [net_loads [driven_net $divider_buffer]]]
if {[llength $cfg_mux] != 1} {
  stage_error "the divider does not drive one cfg_clk mux"
}
set cfg_net [driven_net $cfg_mux]
set mac_mux [get_cells -of_objects [net_loads [get_nets -of_objects [get_ports mac_clk]]]]
if {[llength $mac_mux] != 1} {
  stage_error "mac_clk does not drive one root mux"
}
set mac_net [driven_net $mac_mux]

# The clock cells of the RTL come dont_touch from synthesis. They are freed while the trunk is built, and
# held again with the trunk before the repair.
foreach cell [concat {*}[dict values $taps] [list $root_mux $mac_mux $cfg_mux $divider] $divider_path] {
  [sta::sta_to_db_inst $cell] setDoNotTouch 0
}

# macro clock pins off the gates
# The tree builder would give the macros a tree of their own, clocked well before the registers. They join
# their region's tree again once it is built, balanced to its registers.
set macro_pins {}
foreach gate [concat {*}[dict values $taps]] {
  set net [driven_net $gate]
  foreach pin [net_loads $net] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend macro_pins [list $pin [get_full_name $gate]]
      [sta::sta_to_db_pin $pin] disconnect
    }
  }
}
puts "[llength $macro_pins] macro clock pins taken off the gate nets"

# tap places
# The taps are fixed places of the frozen floorplan, where the registers and macros of each region gathered
# at the RTL freeze. A tap whose place is taken means the floorplan has moved under the plan. The report
# gives the distance from each tap to its sinks' centre. Region P's registers lie in two groups, the pacer's
# and the CSR's, so its centre moved 48 um with a change of eight flops elsewhere, while its tree still met
# the planned latency.
set planned_taps {R {192.3 88.2} T {70.9 92.7} X {119.1 163.8} P {81.4 117.3}}
set tap_places {}
set tap_offsets {}
dict for {tap gates} $taps {
  set pins {}
  foreach gate $gates {
    lappend pins {*}[tree_sinks [driven_net $gate]]
    foreach entry $macro_pins {
      if {[lindex $entry 1] eq [get_full_name $gate]} {
        lappend pins [lindex $entry 0]
      }
    }
  }
  if {![dict exists $planned_taps $tap]} {
    stage_error "tap $tap has no planned place"
  }
  lassign [dict get $planned_taps $tap] x y
  if {![is_free $x $y]} {
    stage_error "the planned place of tap $tap ($x, $y) is not free"
  }
  lassign [centroid $pins] sinks_x sinks_y
  set offset [expr {hypot($sinks_x - $x, $sinks_y - $y)}]
  dict set tap_offsets $tap $offset
  dict set tap_places $tap [list $x $y]
  lassign [dict get $tap_places $tap] x y
  foreach gate $gates {
    move_cell [sta::sta_to_db_inst $gate] $x $y
    set x [expr {$x + 2.0}]
  }
}

# The root mux stands at its port and the mac_clk mux at its own. The divider, its path and the cfg_clk mux
# stand where the cfg_clk registers gather.
set root_place [free_spot {*}[port_center core_clk]]
move_cell [sta::sta_to_db_inst $root_mux] {*}$root_place
move_cell [sta::sta_to_db_inst $mac_mux] {*}[free_spot {*}[port_center mac_clk]]
set divider_place [free_spot {*}[centroid [tree_sinks $cfg_net]]]
foreach cell [concat [list $divider] $divider_path [list $cfg_mux]] {
  move_cell [sta::sta_to_db_inst $cell] {*}$divider_place
}

# mux selects
# scan_mode holds the selects by case analysis in both modes, so the repairs leave their nets alone.
# Synthesis shares one inverter among the three muxes, which stand far apart, and its wire to them broke
# the slew limit at SS. Each inverted select gets a buffer beside its mux and the net a strong buffer at
# its driver.
set select_buffers {}
foreach mux [list $root_mux $mac_mux $cfg_mux] {
  set pin [get_pins -of_objects $mux -filter "lib_pin_name == A2"]
  set name clock_select_[string map {. _} [get_full_name $mux]]
  lappend select_buffers [insert_buffer -load_pins $pin -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [free_spot {*}[cell_center $mux]] -buffer_name $name -net_name ${name}_net]
}
foreach net [lsort -unique [lmap buffer $select_buffers {get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]}]] {
  set driver [net_driver [get_nets $net]]
  lappend select_buffers [insert_buffer -load_pins [net_loads [get_nets $net]] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [free_spot {*}[cell_center $driver]] -buffer_name clock_select_driver -net_name clock_select_driver_net]
}
set_dont_touch $select_buffers

# The divider's output drives the cfg_clk path alone. A buffer takes its other loads, its own next state and
# the scan chain, whose long wire would slow cfg_clk and whose hold could not be mended on a clock source.
set divider_loads {}
foreach pin [net_loads [driven_net $divider]] {
  if {[get_full_name [get_cells -of_objects $pin]] ne [get_full_name [lindex $divider_path end]]} {
    lappend divider_loads $pin
  }
}
if {[llength $divider_loads]} {
  insert_buffer -load_pins $divider_loads -buffer_cell BUFx2_ASAP7_75t_L -location $divider_place \
    -buffer_name clock_divider_loads -net_name clock_divider_loads_net
}

# The forwarded clock's port may hang on the cfg_clk mux itself. A buffer beside the mux then drives the
# port's long wire, so that the mux sees the tree alone.
if {[get_full_name [get_nets -of_objects [get_ports cfg_clk_out]]] eq [get_full_name $cfg_net]} {
  insert_buffer -load_pins [get_ports cfg_clk_out] -buffer_cell BUFx8_ASAP7_75t_L -location $divider_place \
    -buffer_name clock_forward -net_name clock_forward_net
  set cfg_net [driven_net $cfg_mux]
}

# trunk
# Each tap gets a chain of buffers from the root mux, one at the start of every trunk_spacing along the
# straight line, so that the last drives the final stretch into the tap's gates. The divider gets a chain
# of its own with no padding, because cfg_clk adds the divider and its own tree to the trunk.
set trunk_spacing 100.0
set trunk_buffer BUFx16f_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_L
foreach pin [concat [lmap gate [concat {*}[dict values $taps]] {clock_pin $gate}] $root_sinks] {
  [sta::sta_to_db_pin $pin] disconnect
}
set trunk {}
foreach {tap place} [concat $tap_places [list D $divider_place]] {
  lassign $root_place x0 y0
  lassign $place x1 y1
  set segments [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_spacing)))}]
  set previous [sta::sta_to_db_net $root_net]
  set chain {}
  for {set stage 0} {$stage < $segments} {incr stage} {
    set share [expr {double($stage) / $segments}]
    set buffer [new_cell $trunk_buffer clock_trunk_${tap}_$stage [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    [$buffer findITerm A] connect $previous
    set previous [new_trunk_net clock_trunk_${tap}_${stage}_net]
    [$buffer findITerm Y] connect $previous
    lappend chain $buffer
  }
  dict set trunk $tap $chain
}
dict for {tap gates} $taps {
  foreach gate $gates {
    [sta::sta_to_db_pin [clock_pin $gate]] connect [tap_net $tap]
  }
}

# The core reset synchronizer, the root's other sinks, gets a buffer of its own from tap P's net, which
# its balancing below extends.
set synchronizer {}
foreach pin $root_sinks {
  if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name $divider]} {
    [sta::sta_to_db_pin $pin] connect [tap_net D]
  } else {
    lappend synchronizer $pin
  }
}
set synchronizer_net {}
if {[llength $synchronizer]} {
  set buffer [new_cell $pad_buffer clock_root_sinks {*}[centroid $synchronizer]]
  [$buffer findITerm A] connect [tap_net P]
  set net [odb::dbNet_create $block clock_root_sinks_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $synchronizer {
    [sta::sta_to_db_pin $pin] connect $net
  }
  set synchronizer_net [get_nets -of_objects [lindex $synchronizer 0]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# trunk latency
# Every tap is brought to the planned latency at its gates' clock pins. A tap that comes early gets padding
# buffers at its gates; the sizes of its buffers, from the tap back, then trim it.
set tap_latency 140.0
set tap_tolerance 3.0
set pad_step 25.0
set trim_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc measure_tap {tap} {
  estimate_parasitics -placement
  mean_latency core_clk [tap_pins $tap]
}

# a padding buffer at the tap, between the trunk and the tap's net
proc insert_pad {tap} {
  global trunk pad_buffer tap_places
  set chain [dict get $trunk $tap]
  set net [tap_net $tap]
  set name clock_trunk_${tap}_[llength $chain]
  set pad [new_cell $pad_buffer $name {*}[dict get $tap_places $tap]]
  set padded_net [new_trunk_net ${name}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $padded_net
    }
  }
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded_net
  dict lappend trunk $tap $pad
}

proc trim_stage {tap inst} {
  global trim_sizes tap_latency
  set best {}
  foreach size $trim_sizes {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    set error [expr {abs([mean_latency core_clk [tap_pins $tap]] - $tap_latency)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $size]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]_ASAP7_75t_L]
}

foreach round {1 2} {
  dict for {tap gates} $taps {
    set latency [measure_tap $tap]
    set step $pad_step
    while {$latency < $tap_latency - $step / 2} {
      insert_pad $tap
      set padded [measure_tap $tap]
      set step [expr {$padded - $latency}]
      set latency $padded
    }
    foreach inst [lreverse [dict get $trunk $tap]] {
      if {abs([measure_tap $tap] - $tap_latency) <= $tap_tolerance} break
      trim_stage $tap $inst
    }
  }
}
detailed_placement
estimate_parasitics -placement
foreach inst [concat {*}[dict values $trunk]] {
  $inst setPlacementStatus FIRM
}
foreach cell [concat {*}[dict values $taps] [list $root_mux]] {
  [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}

# region trees
# The tree builder builds below each gate, below the cfg_clk mux and below the mac_clk mux, and leaves the
# trunk as it is. SLVT buffers take some 30 ps off the tree of region T, which holds most registers.
set tree_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tree_root_buffer BUFx24_ASAP7_75t_SL
set tree_fanout 64
set trees {}
dict for {tap gates} $taps {
  foreach gate $gates {
    dict set trees [string map {u_clock_control. {} .u_cell {}} [get_full_name $gate]] [list core_clk [driven_net $gate]]
  }
}
dict set trees cfg [list cfg_clk $cfg_net]
dict set trees mac [list mac_clk $mac_net]
set tree_net_names [lmap {name tree} $trees {[sta::sta_to_db_net [lindex $tree 1]] getName}]
clock_tree_synthesis -clk_nets $tree_net_names -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_size $tree_fanout {*}$tree_options
if {[llength $synchronizer_net]} {
  dict set trees synchronizer [list core_clk $synchronizer_net]
}

# macros on their region's trees
# The macros of a gate, each clock pin some 25 fF, get a buffer for each macro beside its pins and one
# driver halfway between the gate and the macros, which splits a wire of up to 180 um. The driver hangs on
# the output of the tree's root buffer, since the gate itself is too weak for another load. The balancing
# below delays it to the registers' latency.
set tree_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24}
set macro_groups {}
foreach entry $macro_pins {
  lassign $entry pin gate_name
  dict lappend macro_groups $gate_name $pin
}
set macro_buffers {}
dict for {gate_name pins} $macro_groups {
  set name [string map {u_clock_control. {} .u_cell {}} $gate_name]
  lassign [cell_center [get_cells $gate_name]] gate_x gate_y
  lassign [centroid $pins] macro_x macro_y
  set driver [new_cell BUFx16f_ASAP7_75t_SL clock_macros_$name [expr {($gate_x + $macro_x) / 2}] [expr {($gate_y + $macro_y) / 2}]]
  set root_buffer [get_cells -of_objects [lindex [net_loads [lindex [dict get $trees $name] 1]] 0]]
  [$driver findITerm A] connect [sta::sta_to_db_net [driven_net $root_buffer]]
  set group_net [odb::dbNet_create $block clock_macros_${name}_net]
  $group_net setSigType CLOCK
  [$driver findITerm Y] connect $group_net
  set macros {}
  foreach pin $pins {
    dict lappend macros [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set index 0
  dict for {macro macro_clock_pins} $macros {
    set box [[sta::sta_to_db_pin [lindex $macro_clock_pins 0]] getBBox]
    set buffer [new_cell BUFx16f_ASAP7_75t_SL clock_macros_${name}_$index [microns [$box xMin]] [microns [$box yMin]]]
    [$buffer findITerm A] connect $group_net
    set net [odb::dbNet_create $block clock_macros_${name}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $macro_clock_pins {
      [sta::sta_to_db_pin $pin] connect $net
    }
    lappend macro_buffers [list $buffer $macro_clock_pins]
    incr index
  }
  dict set trees "$name macros" [list core_clk [get_nets clock_macros_${name}_net]]
}
detailed_placement
estimate_parasitics -placement

# balance
# The tree builder balances each tree alone. Every core_clk tree, gated or not, and the synchronizer are
# brought near the latest one by delay buffers at their roots, and cfg_clk to the same latency when it
# comes earlier. They aim balance_offset below it: aimed at the latest tree itself, the padded trees came
# out of routing 4 to 8 ps later than it at SS, and their last flops passed the 350 ps insertion limit,
# while skew used 20 of its 80 ps.
set balance_tolerance 5.0
set balance_offset 10.0
set means {}
dict for {name tree} $trees {
  lassign $tree clock net
  dict set means $name [mean_latency $clock [sample [tree_sinks $net]]]
}
set core_target 0.0
dict for {name tree} $trees {
  if {[lindex $tree 0] eq "core_clk"} {
    set core_target [expr {max($core_target, [dict get $means $name])}]
  }
}
set core_target [expr {$core_target - $balance_offset}]

proc tree_mean {tree} {
  lassign $tree clock net
  mean_latency $clock [sample [tree_sinks $net]]
}

proc delay_root {name tree target} {
  global balance_tolerance tree_sizes
  lassign $tree clock net
  set mean [tree_mean $tree]
  set count 0
  while {$mean < $target - $balance_tolerance} {
    set driver [net_driver $net]
    lassign [cell_center $driver] x y
    set buffer [insert_buffer -net [get_full_name [get_nets -of_objects [output_pin $driver]]] -buffer_cell BUFx4_ASAP7_75t_SL \
      -location [list $x $y] -buffer_name clock_balance_$name -net_name clock_balance_${name}_net]
    set inst [sta::sta_to_db_inst $buffer]
    estimate_parasitics -placement
    set best {}
    foreach size $tree_sizes {
      $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
      set error [expr {abs([tree_mean $tree] - $target)}]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $size]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]_ASAP7_75t_SL]
    set mean [tree_mean $tree]
    incr count
  }
  return $count
}

dict for {name tree} $trees {
  if {[lindex $tree 0] ne "mac_clk" && [dict get $means $name] < $core_target - $balance_tolerance} {
    puts "balancing $name: [delay_root [string map {" " _} $name] $tree $core_target] buffers"
  }
}
estimate_parasitics -placement

# Each macro's buffer then takes the size that brings its pins nearest the registers' latency.
foreach entry $macro_buffers {
  lassign $entry buffer pins
  set best {}
  foreach size $tree_sizes {
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    set error [expr {abs([mean_latency core_clk $pins] - $core_target)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $size]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]_ASAP7_75t_SL]
}
detailed_placement
estimate_parasitics -placement

# repair behind the tree
# The port budgets are read again from the built tree's mean arrivals.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
time_scan_paths
set_propagated_clock [all_clocks]
set trunk_cells [concat [concat {*}[dict values $trunk]] [lmap cell [concat {*}[dict values $taps] [list $root_mux $mac_mux $cfg_mux $divider] $divider_path] {sta::sta_to_db_inst $cell}]]
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
set hold_margin 5
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_tap_latencies $report_dir/7_cts_taps.txt
report_tree_latencies $report_dir/7_cts_trees.txt
report_stage_timing 7_cts
report_design_area > $report_dir/7_cts_area.txt

# scan_clk
# In shift mode the three root muxes pass scan_clk. The cfg_clk mux sits behind the divider and the mac_clk
# tree is short, so scan_clk would reach their flops up to 400 ps before the core's, and every path
# between the domains, the memories' inputs and the ports would miss hold. Each of those two muxes takes
# scan_clk through a chain of delay buffers of its own, until its flops meet the core's in shift mode
# as they do in the functional one. The functional constraints go here, and the shift mode's are read.
set mode_flops [dict create core {} cfg [sample [tree_sinks $cfg_net]] mac [sample [tree_sinks $mac_net]]]
dict for {name tree} $trees {
  if {[lindex $tree 0] eq "core_clk" && ![string match *macros $name]} {
    dict set mode_flops core [concat [dict get $mode_flops core] [sample [tree_sinks [lindex $tree 1]]]]
  }
}
set mode_flops [dict map {domain pins} $mode_flops {lmap pin $pins {get_full_name $pin}}]
set scan_muxes [dict create cfg [get_full_name $cfg_mux] mac [get_full_name $mac_mux]]
set_mode shift
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc shift_mean {domain} {
  global mode_flops
  mean_latency scan_clk [get_pins [dict get $mode_flops $domain]]
}

# the mux input that scan_clk reaches through buffers alone
proc scan_input {mux} {
  foreach pin [get_pins -of_objects [get_cells $mux] -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    while {1} {
      if {[llength [get_ports -quiet -of_objects $net]] && [get_full_name [get_ports -of_objects $net]] eq "scan_clk"} {
        return [get_full_name $pin]
      }
      set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
      if {![llength $driver] || ![is_repeater $driver]} break
      set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    }
  }
  stage_error "scan_clk reaches no input of $mux"
}

set scan_delay_buffer BUFx2_ASAP7_75t_L
set scan_tolerance 10.0
set scan_report [open $report_dir/7_cts_scan_clock.txt w]
puts $scan_report [format "%-6s %14s %14s %8s" domain "before ps" "after ps" buffers]
set core_mean [shift_mean core]
puts $scan_report [format "%-6s %14.1f %14.1f %8d" core $core_mean $core_mean 0]
set scan_cells {}
dict for {domain mux} $scan_muxes {
  set pin [scan_input $mux]
  set before [shift_mean $domain]
  set mean $before
  set count 0
  while {$mean < $core_mean - $scan_tolerance} {
    lassign [cell_center [get_cells $mux]] x y
    set name scan_clock_${domain}_$count
    unset_dont_touch [get_cells $mux]
    lappend scan_cells [insert_buffer -load_pins [get_pins $pin] -buffer_cell $scan_delay_buffer -location [free_spot $x $y] \
      -buffer_name $name -net_name ${name}_net]
    set_dont_touch [get_cells $mux]
    estimate_parasitics -placement
    set mean [shift_mean $domain]
    incr count
    if {$count > 60} {
      stage_error "scan_clk to the $domain mux needs more than 60 delay buffers"
    }
  }
  puts $scan_report [format "%-6s %14.1f %14.1f %8d" $domain $before $mean $count]
}
close $scan_report
puts [exec cat $report_dir/7_cts_scan_clock.txt]
if {[llength $scan_cells]} {
  set_dont_touch $scan_cells
}

# forwarded clock
# The port buffer hangs on a leaf of the cfg_clk tree, so the port follows the registers' mean arrival by
# that buffer and its wire alone, and misses hold in shift mode. Delay ahead of it moves the port's phase
# in both modes, which the AXI4-Lite budgets count from.
set forward_margin 15.0
delay_forwarded_clock $forward_margin {estimate_parasitics -placement}

detailed_placement
check_placement -verbose

global_connect
check_supplies 1
check_macros
save_stage 7_cts
