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

# A bank clock gate stands under a regional gate or a clock mux, beside the registers that it clocks. The
# regional gates are the ICG cells of the clock control.
proc is_bank_gate {cell} {
  expr {[string match ICG* [get_property $cell ref_name]] && ![string match u_clock_control.* [get_full_name $cell]]}
}

# register and macro clock pins below a net, through the buffers and inverters of its tree and the bank
# clock gates
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach pin [net_loads $current] {
        set cell [get_cells -of_objects $pin]
        if {[is_repeater $cell] || ([is_bank_gate $cell] && [get_property $pin lib_pin_name] eq "CLK")} {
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
  global trunk root_net
  if {![llength [dict get $trunk $tap]]} {
    return [sta::sta_to_db_net $root_net]
  }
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
# their region's tree again once it is built, balanced to its registers. Each macro clock pin has a clock
# gate of its own in the memory wrapper, which is taken off the region's net with it and stands beside
# the pin.
proc is_macro_pin {pin} {
  [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock
}

# the macro clock pins that a sink stands for: its own, or those behind its macro gate
proc macro_pins_behind {pin} {
  if {[is_macro_pin $pin]} {
    return [list $pin]
  }
  set cell [get_cells -of_objects $pin]
  if {![is_bank_gate $cell] || [get_property $pin lib_pin_name] ne "CLK"} {
    return {}
  }
  set pins {}
  foreach load [net_loads [driven_net $cell]] {
    if {[is_macro_pin $load]} {
      lappend pins $load
    }
  }
  return $pins
}

set macro_pins {}
foreach gate [concat {*}[dict values $taps]] {
  set net [driven_net $gate]
  foreach pin [net_loads $net] {
    set behind [macro_pins_behind $pin]
    if {![llength $behind]} continue
    set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$cell getMaster] isBlock]} {
      $cell setDoNotTouch 0
      $cell swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
      set box [[sta::sta_to_db_pin [lindex $behind 0]] getBBox]
      move_cell $cell {*}[free_spot [microns [$box xMin]] [microns [$box yMin]]]
    }
    lappend macro_pins [list $pin [get_full_name $gate] [get_full_name [get_cells -of_objects [lindex $behind 0]]] $behind]
    [sta::sta_to_db_pin $pin] disconnect
  }
}
puts "[llength $macro_pins] macro clock pins and macro gates taken off the gate nets"

# bank gate copies
# Synthesis splits a bank by bit, so the registers behind one bank gate can lie 50 um and more apart, and the
# gate alone would drive them with slow edges late after the rest of its tree. Each gate is copied until
# every copy's registers fit within bank_span, halving a group across its longer side. Each copy takes the
# gate's clock, enable and test enable, and stands at the middle of its registers, where it takes the place
# of a leaf buffer of the tree. The scan chains were stitched along the same groups.
set bank_gates [lmap cell [get_cells -hierarchical -filter "ref_name == $bank_gate_cell"] {get_full_name $cell}]
set bank_copies 0
set test_enable_nets {}
foreach gate_name $bank_gates {
  set gate [sta::sta_to_db_inst [get_cells $gate_name]]
  set entries [lmap pin [net_loads [get_nets -of_objects [get_pins -of_objects [get_cells $gate_name] -filter "lib_pin_name == GCLK"]]] {
    list {*}[cell_center [get_cells -of_objects $pin]] $pin
  }]
  set groups [lmap group [split_by_span $entries $bank_span] {lmap entry $group {lindex $entry 2}}]
  move_cell $gate {*}[free_spot {*}[centroid [lindex $groups 0]]]
  set index 0
  set test_enable_net {}
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [new_cell $bank_gate_cell ${gate_name}_copy$index {*}[centroid $group]]
    foreach pin {CLK ENA} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    # The copies take their test enable from one buffer among them on the gate's scan_en leaf, whose bank
    # gates the scan stitch left half the fanout for this. Its net is held like the scan_en tree's, which
    # timing repair would only merge.
    if {$test_enable_net eq ""} {
      set buffer [new_cell BUFx2_ASAP7_75t_L ${gate_name}_test_enable {*}[centroid [concat {*}[lrange $groups 1 end]]]]
      set leaf [[$gate findITerm SE] getNet]
      set held [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      [$buffer findITerm A] connect $leaf
      $leaf setDoNotTouch $held
      set test_enable_net [odb::dbNet_create $block ${gate_name}_test_enable_net]
      [$buffer findITerm Y] connect $test_enable_net
      lappend test_enable_nets $test_enable_net
    }
    [$copy findITerm SE] connect $test_enable_net
    set net [odb::dbNet_create $block ${gate_name}_copy${index}_net]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach pin $group {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $net
    }
    incr bank_copies
  }
}
foreach net $test_enable_nets {
  $net setDoNotTouch 1
}
puts "[llength $bank_gates] bank clock gates, $bank_copies copies for registers more than $bank_span um apart"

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

# The regional gates take the strongest SLVT gate, which drives the first level of its tree directly once
# the tree builder's root buffer is taken out below.
set regional_gate_cell ICGx8DC_ASAP7_75t_SL
foreach gate [concat {*}[dict values $taps]] {
  [sta::sta_to_db_inst $gate] swapMaster [[ord::get_db] findMaster $regional_gate_cell]
}

# The root mux stands at its port and the mac_clk mux at its own.
set root_place [free_spot {*}[port_center core_clk]]
move_cell [sta::sta_to_db_inst $root_mux] {*}$root_place
move_cell [sta::sta_to_db_inst $mac_mux] {*}[free_spot {*}[port_center mac_clk]]
# The divider, its path and the cfg_clk mux stand beside the root mux and take the root's net itself. A
# trunk buffer toward the cfg_clk registers put cfg_clk 25 to 40 ps behind core_clk, past the 80 ps that
# the crossing flops allow, since the cfg_clk tree's own levels now hold the bank gates.
set divider_place [free_spot {*}$root_place]
foreach cell [concat [list $divider] $divider_path [list $cfg_mux]] {
  move_cell [sta::sta_to_db_inst $cell] {*}$divider_place
}
# The divider register is the slowest cell on the cfg_clk path; the strongest scan flop takes 20 ps off.
[sta::sta_to_db_inst $divider] swapMaster [[ord::get_db] findMaster SDFHx3_ASAP7_75t_L]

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

# The divider's output, and each repeater behind it, drive the cfg_clk path alone. A buffer takes their
# other loads, the divider's own next state and the scan chain, whose long wires would slow cfg_clk and
# whose hold could not be mended on a clock source.
set driver $divider
set index 0
foreach next_cell [lreverse $divider_path] {
  set loads {}
  foreach pin [net_loads [driven_net $driver]] {
    if {[get_full_name [get_cells -of_objects $pin]] ne [get_full_name $next_cell]} {
      lappend loads $pin
    }
  }
  if {[llength $loads]} {
    insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L -location $divider_place \
      -buffer_name clock_divider_loads_$index -net_name clock_divider_loads_${index}_net
  }
  set driver $next_cell
  incr index
}

# The forwarded clock's port may hang on the cfg_clk mux itself. A buffer beside the port then takes the
# port off the mux. It stays off the tree builder's work and later hangs on the net of the cfg_clk tree
# that puts the port's edge at the registers' mean arrival, which the AXI4-Lite budgets count from. On a
# leaf of the tree it came 30 to 37 ps after the registers, which took that much from the outputs' hold
# margin and the inputs' setup.
if {[get_full_name [get_nets -of_objects [get_ports cfg_clk_out]]] eq [get_full_name $cfg_net]} {
  insert_buffer -load_pins [get_ports cfg_clk_out] -buffer_cell BUFx8_ASAP7_75t_L -location [free_spot {*}[port_center cfg_clk_out]] \
    -buffer_name clock_forward -net_name clock_forward_net
  set cfg_net [driven_net $cfg_mux]
}
set forward_buffer [get_full_name [net_driver [get_nets -of_objects [get_ports cfg_clk_out]]]]
set forward_input [sta::sta_to_db_pin [get_pins -of_objects [get_cells $forward_buffer] -filter "direction == input"]]
if {[get_full_name [get_nets -of_objects [sta::db_to_sta_pin $forward_input]]] ne [get_full_name $cfg_net]} {
  stage_error "the port buffer $forward_buffer does not hang on the cfg_clk mux"
}
$forward_input disconnect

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
  set segments [expr {$tap eq "D" ? 0 : max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_spacing)))}]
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
# buffers at its gates; the sizes of its buffers, from the tap back, then trim it. The taps aim 10 ps below
# the plan's 140 ps, so that the latest registers keep their margin under the insertion limit, while the
# routed taps keep some 8 ps from the plan's lower bound of 120 ps. Routing has put the taps 0.4 to 5.0 ps
# after this estimate.
set tap_latency 130.0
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

proc trim_stage {tap inst flavour} {
  global trim_sizes tap_latency
  set best {}
  foreach size $trim_sizes {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    set error [expr {abs([mean_latency core_clk [tap_pins $tap]] - $tap_latency)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $master]
    }
  }
  $inst swapMaster [lindex $best 1]
}

proc tap_in_tolerance {tap} {
  global tap_latency tap_tolerance
  expr {abs([measure_tap $tap] - $tap_latency) <= $tap_tolerance}
}

# Tap R's trunk wraps under the notch and stays late at every LVT size. A tap still late after its LVT
# trims takes SLVT cells for its trunk, trimmed from the tap back in the same way: with LVT alone tap R
# came to 147 ps after routing and its latest register to 352.7 ps at SS. Every first trunk buffer loads
# the root mux, so a trim of one tap moves the others. After an SLVT trim of tap R's first buffer the
# other three taps came 3.6 ps early, and tap P reached 118.9 ps routed. The rounds therefore go on
# until every tap is within its tolerance in one round, and each buffer keeps its flavour when trimmed.
set tap_rounds 6
for {set round 1} {$round <= $tap_rounds} {incr round} {
  dict for {tap gates} $taps {
    set latency [measure_tap $tap]
    set step $pad_step
    while {$latency < $tap_latency - $step / 2} {
      insert_pad $tap
      set padded [measure_tap $tap]
      set step [expr {$padded - $latency}]
      set latency $padded
    }
    foreach flavour {L SL} {
      if {$flavour eq "SL" && [measure_tap $tap] <= $tap_latency + $tap_tolerance} break
      foreach inst [lreverse [dict get $trunk $tap]] {
        if {[tap_in_tolerance $tap]} break
        if {$flavour eq "L" && [string match *_SL [[$inst getMaster] getName]]} {
          trim_stage $tap $inst SL
        } else {
          trim_stage $tap $inst $flavour
        }
      }
    }
  }
  set missed {}
  foreach tap [dict keys $taps] {
    if {![tap_in_tolerance $tap]} {
      lappend missed $tap
    }
  }
  puts "tap trim round $round: [expr {[llength $missed] ? "taps $missed out of tolerance" : "every tap within tolerance"}]"
  if {![llength $missed]} break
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
# The tree builder built the cfg_clk and mac_clk trees 20 to 35 ps slower, with their root buffers far from
# their muxes, when the regional gates were ICGx8DC during its run. The gates therefore build as ICGx5, the
# cell that the builder saw before, and take the stronger cell again afterwards, which the taps were
# trimmed with.
set tree_gate_cell ICGx5_ASAP7_75t_SL
foreach gate [concat {*}[dict values $taps]] {
  [sta::sta_to_db_inst $gate] swapMaster [[ord::get_db] findMaster $tree_gate_cell]
}
clock_tree_synthesis -clk_nets $tree_net_names -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_size $tree_fanout {*}$tree_options
foreach gate [concat {*}[dict values $taps]] {
  [sta::sta_to_db_inst $gate] swapMaster [[ord::get_db] findMaster $regional_gate_cell]
}

# The tree builder puts a root buffer beside each regional gate, which then drives the first level's long
# wires. Region T's registers cover the whole core from one gate, and its tree's mean sets the balance of
# every other tree. The latest tree's gate therefore drives the first level itself, where that brings the
# tree's mean sooner (region T's by 7.5 ps, its latest register by 1.7 ps), and the next latest is judged
# in its turn. Behind an earlier tree the buffer stays, since the balance below puts delay cells there,
# and a delay cell would drive the first level's wires slowly.
proc tree_mean {tree} {
  lassign $tree clock net
  mean_latency $clock [sample [tree_sinks $net]]
}

proc take_out_root_buffer {gate tree} {
  set net [sta::sta_to_db_net [driven_net $gate]]
  set loads [net_loads [driven_net $gate]]
  if {[llength $loads] != 1 || ![is_repeater [get_cells -of_objects $loads]]} {
    return 0
  }
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $loads]]
  set buffer_net [[$buffer findITerm Y] getNet]
  set before [tree_mean $tree]
  set moved {}
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      lappend moved $iterm
    }
  }
  [$buffer findITerm A] disconnect
  estimate_parasitics -placement
  set after [tree_mean $tree]
  if {$after >= $before} {
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    return 0
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  puts [format "root buffer taken out behind %s: tree mean %.1f ps, before %.1f ps" [get_full_name $gate] $after $before]
  return 1
}

set gate_trees {}
dict for {tap gates} $taps {
  foreach gate $gates {
    dict set gate_trees [get_full_name $gate] [dict get $trees [string map {u_clock_control. {} .u_cell {}} [get_full_name $gate]]]
  }
}
set root_buffers {}
while {1} {
  estimate_parasitics -placement
  set latest {}
  dict for {gate_name tree} $gate_trees {
    set mean [tree_mean $tree]
    if {![llength $latest] || $mean > [lindex $latest 1]} {
      set latest [list $gate_name $mean]
    }
  }
  set gate_name [lindex $latest 0]
  if {$gate_name in $root_buffers || ![take_out_root_buffer [get_cells $gate_name] [dict get $gate_trees $gate_name]]} break
  lappend root_buffers $gate_name
}
if {[llength $synchronizer_net]} {
  dict set trees synchronizer [list core_clk $synchronizer_net]
}

# macros on their region's trees
# The macros of a gate, each clock pin some 25 fF behind a macro gate of its own, hang on one driver beside
# the regional gate, and each macro gate stands beside its pin. Behind the tree's root buffer the macro
# gates' own delay put the macros of regions R and X 10 to 14 ps after the registers, and their inputs took
# some 350 hold buffers more; a driver halfway to the macros slowed the regional gate and all of region T
# with it. The balancing below delays the driver to the registers' latency.
set gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set macro_groups {}
foreach entry $macro_pins {
  if {[is_macro_pin [lindex $entry 0]]} {
    stage_error "[get_full_name [lindex $entry 0]] has no macro gate"
  }
  dict lappend macro_groups [lindex $entry 1] $entry
}
set macro_gates {}
dict for {gate_name entries} $macro_groups {
  set name [string map {u_clock_control. {} .u_cell {}} $gate_name]
  lassign [cell_center [get_cells $gate_name]] gate_x gate_y
  set driver [new_cell BUFx24_ASAP7_75t_SL clock_macros_$name $gate_x $gate_y]
  [$driver findITerm A] connect [sta::sta_to_db_net [lindex [dict get $trees $name] 1]]
  set group_net [odb::dbNet_create $block clock_macros_${name}_net]
  $group_net setSigType CLOCK
  [$driver findITerm Y] connect $group_net
  foreach entry $entries {
    lassign $entry pin gate_name macro behind
    [sta::sta_to_db_pin $pin] connect $group_net
    lappend macro_gates [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] $behind]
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
set tree_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24}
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

# The macros aim macro_lead before the registers. At the registers' latency their inputs took some 1,000
# hold buffers, which crowded the pool's channels until global route left edges over capacity there.
set macro_lead 10.0
set macro_target [expr {$core_target - $macro_lead}]
dict for {name tree} $trees {
  set target [expr {[string match *macros $name] ? $macro_target : $core_target}]
  if {[lindex $tree 0] ne "mac_clk" && [dict get $means $name] < $target - $balance_tolerance} {
    puts "balancing $name: [delay_root [string map {" " _} $name] $tree $target] buffers"
  }
}
estimate_parasitics -placement

# Each macro gate then takes the size that brings its pin nearest its target.
foreach entry $macro_gates {
  lassign $entry gate pins
  set best {}
  foreach size $gate_sizes {
    $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    set error [expr {abs([mean_latency core_clk $pins] - $macro_target)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $size]
    }
  }
  $gate swapMaster [[ord::get_db] findMaster [lindex $best 1]_ASAP7_75t_SL]
}

# The port buffer then hangs on the net of the cfg_clk tree, and takes the size, that bring its output,
# beside the port, nearest the cfg_clk registers' mean.
set cfg_mean [tree_mean [dict get $trees cfg]]
set tree_nets {}
set nets [list $cfg_net]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [net_loads $net] {
      set cell [get_cells -of_objects $pin]
      if {[is_repeater $cell]} {
        lappend tree_nets [get_full_name [driven_net $cell]]
        lappend next [driven_net $cell]
      }
    }
  }
  set nets $next
}
set best {}
foreach net_name $tree_nets {
  $forward_input connect [sta::sta_to_db_net [get_nets $net_name]]
  foreach size $tree_sizes {
    [sta::sta_to_db_inst [get_cells $forward_buffer]] swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    estimate_parasitics -placement
    set error [expr {abs([pin_latency cfg_clk [output_pin [get_cells $forward_buffer]]] - $cfg_mean)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $size $net_name]
    }
  }
  $forward_input disconnect
}
lassign $best error size net_name
$forward_input connect [sta::sta_to_db_net [get_nets $net_name]]
[sta::sta_to_db_inst [get_cells $forward_buffer]] swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
puts [format "cfg_clk_out: %s on %s, %.1f ps from the cfg_clk registers' mean" $size $net_name $error]
detailed_placement
estimate_parasitics -placement

# scan chains by clock branch
# The chains were stitched by place before the tree. Each chain keeps its flops and is stitched again in
# groups that share the clock net at their pins, a leaf of the tree or a bank gate copy, and the flops of a
# group follow each other, so that a link inside a group sees no skew. The groups go in bands of 10 um from
# south to north, and within a band from the latest clock to the earliest, so that a link between groups
# is launched no earlier than it is captured and needs no hold buffer. Only the first link of each band can.
# A synchronizer's second stage stays right behind its first.
set listing [open $flow_dir/5_scan_chains.tsv]
set header [gets $listing]
set chain_members {}
set chain_clocks {}
while {[gets $listing line] >= 0} {
  lassign [split $line \t] index clock position flop
  dict lappend chain_members $index $flop
  dict set chain_clocks $index $clock
}
close $listing

proc flop_place {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop passes its scan output on its QN net, but the divider passes it through the buffer that keeps its
# other loads off the cfg_clk path.
proc scan_output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_divider_loads* [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The load that starts a chain's own path to its scan_out port: walking back from the port through its
# buffers, the first load on a net that is the chain's end or that other logic shares. Only that path moves
# to the chain's new end; a buffer that also drives functional logic stays where it is.
proc scan_out_load {index net} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set load $bterm
  set current [$bterm getNet]
  while {$current ne $net} {
    set driver {}
    set loads [llength [$current getBTerms]]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      return $load
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      stage_error "scan_out\[$index\] is not driven from the end of its chain"
    }
    set load [$driver findITerm A]
    set current [$load getNet]
  }
  return $load
}

set band_width 10.0
set relisting [open $flow_dir/7_scan_chains.tsv w]
puts $relisting $header
set links_between 0
dict for {index members} $chain_members {
  set insts [lmap name $members {$block findInst $name}]
  if {"NULL" in $insts} {
    stage_error "chain $index names a flop that the database lacks"
  }
  set scan_in_net [[[lindex $insts 0] findITerm SI] getNet]
  set old_end [scan_output_net [lindex $insts end]]
  set out_load [scan_out_load $index $old_end]

  set groups {}
  foreach inst $insts {
    if {[string match *stage2_q* [$inst getName]]} continue
    set unit [list $inst]
    if {[string match $synchronizer_first_stage [$inst getName]]} {
      lappend unit [$block findInst [string map {stage1_q stage2_q} [$inst getName]]]
    }
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $unit
  }
  set keyed {}
  dict for {net units} $groups {
    set y 0.0
    set placed {}
    foreach unit $units {
      lassign [flop_place [lindex $unit 0]] unit_x unit_y
      set y [expr {$y + $unit_y}]
      lappend placed [list $unit_x $unit_y $unit]
    }
    set band [expr {int($y / [llength $units] / $band_width)}]
    set clock_pin [sta::db_to_sta_pin [[lindex $units 0 0] findITerm CLK]]
    set ordered [lmap entry [lsort -real -index 0 $placed] {lindex $entry 2}]
    lappend keyed [list $band [get_property $clock_pin arrival_max_rise] $ordered]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -decreasing -index 1 $keyed]] {
    foreach unit [lindex $entry 2] {
      lappend order {*}$unit
    }
  }
  if {[llength $order] != [llength $insts]} {
    stage_error "chain $index: [llength $order] flops after the restitch, [llength $insts] before"
  }
  incr links_between [expr {[llength $keyed] - 1}]

  set previous $scan_in_net
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_output_net $inst]
    puts $relisting "$index\t[dict get $chain_clocks $index]\t$position\t[$inst getName]"
    incr position
  }
  # The port buffer that takes a chain's end is dont_touch from placement on, and odb refuses to move a pin
  # of such a cell, so its mark is lifted for the move alone.
  set kept 0
  if {[$out_load getTypeName] eq "dbITerm" && [[$out_load getInst] isDoNotTouch]} {
    set kept 1
    [$out_load getInst] setDoNotTouch 0
  }
  $out_load disconnect
  $out_load connect $previous
  if {$kept} {
    [$out_load getInst] setDoNotTouch 1
  }
}
close $relisting
puts "scan chains stitched again by clock net: $links_between links between groups"
estimate_parasitics -placement

# repair behind the tree
# The port budgets are read again from the built tree's mean arrivals.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
time_scan_paths
set_propagated_clock [all_clocks]
set trunk_cells [concat [concat {*}[dict values $trunk]] [lmap cell [concat {*}[dict values $taps] [list $root_mux $mac_mux $cfg_mux $divider] $divider_path] {sta::sta_to_db_inst $cell}]]
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
# Hold waits for the global routes, where both modes are repaired at once on the routes' own wires.
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_tap_latencies $report_dir/7_cts_taps.txt
report_tree_latencies $report_dir/7_cts_trees.txt
report_stage_timing 7_cts
report_design_area > $report_dir/7_cts_area.txt

# scan_clk
# The port on the south edge lies some 200 um from the core and mac_clk muxes and 90 um from the cfg_clk
# mux. Global route found the single wire to them over the slew limit, and its repair buffered the branches
# to two muxes but not the third, so one domain ran early in shift mode again. Each mux input gets a chain
# of its own from a buffer beside the port, built like a trunk, and the chains are held once balanced, so
# that later repairs leave them alone.
set scan_port_net [get_nets -of_objects [get_ports scan_clk]]
set scan_pins [lmap mux [list $root_mux $mac_mux $cfg_mux] {scan_input [get_full_name $mux]}]
set old_repeaters {}
set nets [list $scan_port_net]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [net_loads $net] {
      set cell [get_cells -of_objects $pin]
      if {[is_repeater $cell]} {
        lappend old_repeaters [get_full_name $cell]
        lappend next [driven_net $cell]
      }
    }
  }
  set nets $next
}
set root_muxes [list $root_mux $mac_mux $cfg_mux]
unset_dont_touch $root_muxes
foreach pin $scan_pins {
  [sta::sta_to_db_pin [get_pins $pin]] disconnect
}
foreach name $old_repeaters {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
set scan_cells {}
set scan_nets [list [get_full_name $scan_port_net]]
lassign [port_center scan_clk] x0 y0
foreach pin $scan_pins name {core mac cfg} {
  lassign [cell_center [get_cells -of_objects [get_pins $pin]]] x1 y1
  set segments [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_spacing)))}]
  set previous [sta::sta_to_db_net $scan_port_net]
  for {set stage 0} {$stage < $segments} {incr stage} {
    set share [expr {double($stage) / $segments}]
    set buffer [new_cell $trunk_buffer scan_trunk_${name}_$stage [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    [$buffer findITerm A] connect $previous
    set previous [new_trunk_net scan_trunk_${name}_${stage}_net]
    [$buffer findITerm Y] connect $previous
    lappend scan_cells [$buffer getName]
    lappend scan_nets [$previous getName]
  }
  [sta::sta_to_db_pin [get_pins $pin]] connect $previous
}
set_dont_touch $root_muxes
puts "scan_clk: [llength $old_repeaters] repeaters replaced by [llength $scan_cells] chain buffers"
detailed_placement
estimate_parasitics -placement

# The registers of each domain are sampled in the functional mode, and the shift mode's constraints are
# read for the balance.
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
lappend scan_cells {*}[balance_scan_clock $mode_flops $scan_muxes $report_dir/7_cts_scan_clock.txt]
set_dont_touch [get_cells $scan_cells]
set_dont_touch [get_nets $scan_nets]

# forwarded clock
# The port buffer hangs on a leaf of the cfg_clk tree, so the port follows the registers' mean arrival by
# that buffer and its wire alone, and can miss hold in shift mode.
set forward_margin 10.0
delay_shift_port_clock $forward_margin {estimate_parasitics -placement}

detailed_placement
check_placement -verbose

global_connect
check_supplies 1
check_macros
save_stage 7_cts
