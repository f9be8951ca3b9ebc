source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

# The database is judged one corner a session, as sign-off times it: with several corners loaded, the
# forwarded clock's latency mixes them. The stage runs this file again with ECO_CHECK_CORNER set for each
# corner, on the repaired database before it is saved, and each session exits 1 on a miss in either mode.
if {[info exists ::env(ECO_CHECK_CORNER)]} {
  set corner $::env(ECO_CHECK_CORNER)
  set stage $::env(ECO_CHECK_STAGE)
  read_kit_liberty $corner
  read_db $flow_dir/$stage.odb
  set_wire_values
  set ::clock_tree_built 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/${stage}_$corner.spef
  read_spef $flow_dir/${stage}_$corner.spef
  file delete $flow_dir/${stage}_$corner.spef
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {[Uu]nannotated[^0-9]*([0-9]+)} $annotation -> unannotated]} {
    stage_error "report_parasitic_annotation printed no count:\n$annotation"
  }
  if {$unannotated} {
    stage_error "$unannotated drivers have no extracted parasitics"
  }
  set report [open $report_dir/${stage}_$corner.txt w]
  set missed 0
  foreach mode {func shift} {
    set_mode $mode
    read_constraints constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach side {max min} check {setup hold} {
      set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      if {$worst eq ""} {
        stage_error "no $check path in mode $mode at $corner"
      }
      puts $report [format "%-6s %-3s %-6s %10.1f %8d  %s" $mode $corner $check [get_property $worst slack] [llength $paths] \
        [get_full_name [get_property $worst endpoint]]]
      foreach path [lrange $paths 0 19] {
        puts $report [format "  %10.1f  %s <- %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
          [get_full_name [get_property $path startpoint]]]
      }
      incr missed [llength $paths]
    }
  }
  close $report
  exit [expr {$missed ? 1 : 0}]
}

read_corner_views
read_db $flow_dir/9_route.odb
set_wire_values
set ::clock_tree_built 1

# Shift mode gets a scene at each corner beside the functional ones. Its constraints are read for the
# shift round, so that the functional round sees the functional constraints alone.
set_mode func
set_mode shift
dict for {corner kit_corner} $corner_views {
  define_scene shift_$corner -mode shift -liberty [kit_liberty_files $kit_corner]
}
set_mode func
read_constraints constraints/func.sdc
time_scan_paths
set_propagated_clock [all_clocks]
run_hooks eco
set block [ord::get_db_block]

proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    stage_error "no worst $side slack in: $text"
  }
  return $value
}

proc scene_slack {scene side} {
  set worst [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    stage_error "scene $scene has no $side path"
  }
  get_property $worst slack
}

proc report_scenes {title} {
  puts $title
  foreach scene [sta::scenes] {
    puts [format "  %-11s setup %8.1f ps  hold %8.1f ps" [$scene name] [scene_slack [$scene name] max] [scene_slack [$scene name] min]]
  }
}

proc read_extraction {name} {
  global flow_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/$name.spef
  read_spef $flow_dir/$name.spef
}

# Each cell's master, place and nets before a repair, so that the wires of every net whose pins changed or
# moved can be taken out for the router.
proc cell_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] $nets]
  }
  return $before
}

# Only new and resized cells move: the others are locked around legalisation.
proc route_changes {before} {
  global report_dir signal_layers
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} {
      dict unset before $name
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    dict unset before $name
  }
  dict for {name entry} $before {
    foreach net_name [lindex $entry 3] {
      if {$net_name ne ""} {
        dict set touched $net_name 1
      }
    }
  }
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "ECO: $rewired nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/10_eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  check_placement -verbose
}

# violations left by the route
read_extraction 10_eco_before
report_stage_timing 10_eco_before
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
puts [format "routed worst slack: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# functional round
set before [cell_snapshot]
global_route -start_incremental

# test enable drivers of the bank gate copies
# One buffer drives the test enable of every copy of a bank gate (flow/cts.tcl), on a net that the repairs
# leave alone. In the layout of commit d27f01a the 14 copies of one gate spread that net so far that its
# pins saw up to 328.9 ps at SS in the sign-off, over the limit of 320 ps. A driver whose worst pin sees
# more than test_enable_slew takes the next larger size until none does.
set test_enable_slew 280.0
set test_enable_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L}
set test_enable_nets [get_nets -quiet *_test_enable_net]
if {![llength $test_enable_nets]} {
  stage_error "no test enable net of the bank gate copies found"
}
foreach net $test_enable_nets {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || ![llength $loads]} {
    stage_error "test enable net [get_full_name $net] has [llength $driver] drivers and [llength $loads] loads"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set start [[$inst getMaster] getName]
  while {1} {
    set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
    set size [lsearch -exact $test_enable_sizes [[$inst getMaster] getName]]
    if {$slew <= $test_enable_slew} break
    if {$size < 0 || $size == [llength $test_enable_sizes] - 1} {
      stage_error [format "test enable net %s keeps %.1f ps with %s" [get_full_name $net] $slew [[$inst getMaster] getName]]
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $test_enable_sizes [expr {$size + 1}]]]
  }
  if {[[$inst getMaster] getName] ne $start} {
    puts [format "test enable net %s: %s to %s, worst pin %.1f ps" [get_full_name $net] $start [[$inst getMaster] getName] $slew]
  }
}
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin $repair_setup_margin
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin 0
}

# shift round
# The hold repair times every scene, so that it sees functional setup at both corners while it mends
# shift hold.
set_mode shift
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
report_scenes "routed slack by scene"

# forwarded clock first, since hold repair does not buffer a clock
set forward_margin 5.0
delay_shift_port_clock $forward_margin {}

# Hold buffers that take functional setup slack at SS are taken back. The repair then runs again with
# the functional slack as its setup margin, which keeps its buffers off paths that have no room. The
# margin covers the routing after the repair and the sign-off's extraction: with 5 ps, shift-mode hold at
# FF ended at +3.9 ps in the stage's own check, and the sign-off reads it some 2.5 ps lower. A link between
# two scan flops meets hold at FF by little more than the 8 ps of uncertainty, so the margin decides most of
# the round's buffers: at 10 ps it added 2,432, 1,315 of them on scan links of the transmit path, and at
# 5 ps some 500.
set shift_hold_margin 5.0
set setup_tolerance 2.0
set functional_setup [scene_slack slow max]
begin_trial
repair_timing -hold -hold_margin $shift_hold_margin
set repaired_setup [scene_slack slow max]
if {$repaired_setup < $functional_setup - $setup_tolerance} {
  puts [format "shift hold repair took functional setup from %.1f to %.1f ps, taken back" $functional_setup $repaired_setup]
  end_trial -undo
  repair_timing -hold -hold_margin $shift_hold_margin -setup_margin [expr {max(0.0, $functional_setup - $setup_tolerance)}]
  set repaired_setup [scene_slack slow max]
  if {$repaired_setup < $functional_setup - $setup_tolerance} {
    stage_error [format "shift hold repair takes functional setup from %.1f to %.1f ps" $functional_setup $repaired_setup]
  }
} else {
  end_trial -keep
}
# The repairs above stack chains on the AXI4-Lite inputs' paths as global route's repair does, and the same
# trial takes back those beyond need. The margin covers the routing after the repair, as the shift round's
# does, and 5 ps more.
trim_port_hold_buffers csr_* 10.0
report_scenes "repaired slack by scene, before routing"
route_changes $before

global_connect
check_supplies 1
check_macros

# both modes at both corners, one corner a session, on the database as it will be saved
write_db $flow_dir/10_eco_check.odb
set missed {}
dict for {corner kit_corner} $corner_views {
  file delete $report_dir/10_eco_check_$kit_corner.txt
  if {[catch {exec env ECO_CHECK_CORNER=$kit_corner ECO_CHECK_STAGE=10_eco_check [info nameofexecutable] -threads [ord::thread_count] \
      -no_splash -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
    lappend missed $kit_corner
  }
  if {![file exists $report_dir/10_eco_check_$kit_corner.txt]} {
    stage_error "the $kit_corner check wrote no report"
  }
  puts [exec cat $report_dir/10_eco_check_$kit_corner.txt]
}
file delete $flow_dir/10_eco_check.odb
if {[llength $missed]} {
  stage_error "the timing check fails at [join $missed { and }], see $report_dir/10_eco_check_*.txt"
}
save_stage 10_eco

# timing on extracted wires, after the save
set_mode func
read_extraction 10_eco
report_stage_timing 10_eco
