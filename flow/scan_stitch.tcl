source flow/settings.tcl
source flow/common.tcl

open_stage 4_global_place
set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stage_error "no net on port $name"
  }
  $bterm getNet
}

proc new_buffer {name location master} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan flops by clock domain
# A synchronizer's second stage travels with its first stage, right behind it, so that the first stage
# feeds its own second stage alone and no chain ends on it.
set domains {}
set follower {}
foreach clock [lsort -unique $scan_chain_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} continue
    dict lappend domains $clock $inst
  }
}
dict for {clock members} $domains {
  set leaders {}
  foreach inst $members {
    set name [$inst getName]
    if {[string match *stage2_q* $name]} continue
    if {[string match $synchronizer_first_stage $name]} {
      set second [$block findInst [string map {stage1_q stage2_q} $name]]
      if {$second eq "NULL" || $second ni $members} {
        stage_error "synchronizer stage $name has no second stage in $clock"
      }
      dict set follower $inst $second
    }
    lappend leaders $inst
  }
  dict set domains $clock $leaders
}
foreach clock [lsort -unique $scan_chain_clocks] {
  if {![dict exists $domains $clock]} {
    stage_error "no scan flops on $clock"
  }
}

# A flop whose clock comes from a bank gate belongs to the gate's group; the clock stage copies the gate for
# each part of the group that spans bank_span.
proc bank_gate_net {inst} {
  global bank_gate_cell
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $bank_gate_cell} {
      return [$net getName]
    }
  }
  return ""
}

# chain order
# The flops of a domain are cut into one strip of equal count per chain, west to east, and each strip is
# walked in bands of band_height from south to north, turning at each band. The flops behind one bank gate
# copy follow each other, so that neighbours on a chain mostly share a clock branch: the links between
# branches are the ones that need hold buffers.
set band_height [dbu 10.0]
set chains {}
dict for {clock leaders} $domains {
  set indices [lsearch -all $scan_chain_clocks $clock]
  set sorted [lsort -integer -command {apply {{a b} {expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} $leaders]
  set count [llength $indices]
  set total [llength $sorted]
  foreach index $indices strip [lsearch -all $indices *] {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set units {}
    set gated {}
    foreach inst [lrange $sorted $first $last] {
      set net [bank_gate_net $inst]
      if {$net eq ""} {
        lappend units [list $inst]
      } else {
        dict lappend gated $net [list {*}[location $inst] $inst]
      }
    }
    dict for {net entries} $gated {
      foreach group [split_by_span $entries [dbu $bank_span]] {
        lappend units [lmap entry [lsort -integer -index 0 $group] {lindex $entry 2}]
      }
    }
    set keyed {}
    foreach unit $units {
      set x 0
      set y 0
      foreach inst $unit {
        lassign [location $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set x [expr {$x / [llength $unit]}]
      set band [expr {$y / [llength $unit] / $band_height}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      foreach inst [lindex $entry 2] {
        lappend order $inst
        if {[dict exists $follower $inst]} {
          lappend order [dict get $follower $inst]
        }
      }
    }
    dict set chains $index $order
  }
}

# stitching
# scan_in feeds the first SI and each QN the next SI. The RTL ties scan_out low; the tie goes, and the port
# joins the last QN net, where the repair stage buffers it like every other port.
set listing [open $flow_dir/5_scan_chains.tsv w]
puts $listing "chain\tclock\tposition\tflop"
foreach index [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $index]
  set clock [lindex $scan_chain_clocks $index]
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $listing "$index\t$clock\t$position\t[$inst getName]"
    incr position
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  $out_port disconnect
  odb::dbNet_destroy $out_net
  $out_port connect $previous
  puts "chain $index on $clock: [llength $order] flops"
}
close $listing

# scan_en tree
# Loads are taken in chain order, so that each group of scan_enable_fanout is local. Each level gets one
# buffer per group at the group's centre, up to a single root buffer at the port. scan_en is constant in
# both modes, so timing repair would only merge the tree's nets; the tree is kept as built.
set scan_enable [port_net scan_en]

# Timing-driven global placement buffers scan_en's net while every scan flop hangs on it. The stitch below
# moves each load into its own tree, which would leave those buffers driving nothing and the first of them
# on a leaf of the new tree. Their loads go back on the port's net, and the buffers go.
set placement_buffers {}
set pending [list $scan_enable]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] || ![string match BUFx* [[$inst getMaster] getName]]} continue
    lappend placement_buffers $inst
    lappend pending [[$inst findITerm Y] getNet]
  }
}
set moved 0
foreach buffer $placement_buffers {
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $placement_buffers} {
      $iterm disconnect
      $iterm connect $scan_enable
      incr moved
    }
  }
}
foreach buffer $placement_buffers {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "scan_en: [llength $placement_buffers] buffers of global placement removed, $moved loads back on the port's net"

set loads {}
dict for {index order} $chains {
  foreach inst $order {
    lappend loads [$inst findITerm SE]
  }
}
# The bank clock gates get leaves of their own, in bands like the chains, wherever placement left their
# test enables.
set gate_loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_gate_cell} {
    lassign [location $inst] x y
    set band [expr {$y / $band_height}]
    lappend gate_loads [list $band [expr {$band % 2 ? -$x : $x}] [$inst findITerm SE]]
  }
}
set gate_loads [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $gate_loads]] {lindex $entry 2}]
set tree {}
set extra_loads {}
# A leaf of bank gates takes half the fanout, since the clock stage gives each gate that it copies a test
# enable buffer on the same leaf.
set gate_fanout [expr {$scan_enable_fanout / 2}]
for {set start 0} {$start < [llength $gate_loads]} {incr start $gate_fanout} {
  set group [lrange $gate_loads $start [expr {$start + $gate_fanout - 1}]]
  set x 0
  set y 0
  foreach iterm $group {
    lassign [location [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set name scan_en_gates_[expr {$start / $gate_fanout}]
  set buffer [new_buffer ${name}_buffer [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] [lindex $scan_buffers 0]]
  set net [odb::dbNet_create $block $name]
  lappend tree $buffer $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  lappend extra_loads [$buffer findITerm A]
}
# The RTL's clock gates, the regional ones and one on each macro clock pin, join the tree as well, freed
# from their hold for the move: on the port's own net they were 27 loads.
set held_gates {}
set flop_loads {}
foreach iterm $loads {
  dict set flop_loads $iterm 1
}
foreach iterm [$scan_enable getITerms] {
  if {[dict exists $flop_loads $iterm] || ![$iterm isInputSignal]} continue
  if {[[$iterm getInst] isDoNotTouch]} {
    lappend held_gates [$iterm getInst]
    [$iterm getInst] setDoNotTouch 0
  }
  lappend extra_loads $iterm
}
# Each load that is not a flop, the bank gates' leaf buffers and the RTL's gates, goes into the chain order
# right after the flop nearest to it, so that its group stays local; at the end of the order they would
# share leaves that span the outline.
set positions [lmap iterm $loads {location [$iterm getInst]}]
set after {}
foreach iterm $extra_loads {
  lassign [location [$iterm getInst]] x y
  set best 0
  set best_distance -1
  set index 0
  foreach position $positions {
    set distance [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  dict lappend after $best $iterm
}
set ordered {}
set index 0
foreach iterm $loads {
  lappend ordered $iterm
  if {[dict exists $after $index]} {
    lappend ordered {*}[dict get $after $index]
  }
  incr index
}
set loads $ordered
set level 0
while {[llength $loads] > 1} {
  set drivers {}
  for {set start 0} {$start < [llength $loads]} {incr start $scan_enable_fanout} {
    set group [lrange $loads $start [expr {$start + $scan_enable_fanout - 1}]]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [location [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set name scan_en_${level}_[llength $drivers]
    set buffer [new_buffer ${name}_buffer [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] \
      [lindex $scan_buffers [expr {min($level, [llength $scan_buffers] - 1)}]]]
    set net [odb::dbNet_create $block $name]
    lappend tree $buffer $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_enable
}
foreach object [concat $tree $held_gates] {
  $object setDoNotTouch 1
}
puts "scan_en tree of $level levels"

global_connect
check_constraints
check_supplies 0
check_macros
save_stage 5_scan_stitch
