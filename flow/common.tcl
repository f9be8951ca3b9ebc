set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports

proc read_kit_views {corner} {
  global tech_lef platform_dir liberty_dir flavours cell_groups macro_masters
  read_lef $tech_lef
  foreach flavour $flavours {
    set tag [string map {VT {}} $flavour]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_kit_liberty $corner
}

proc read_kit_liberty {corner} {
  global liberty_dir flavours cell_groups macro_masters layout_dont_use
  foreach flavour $flavours {
    foreach group $cell_groups {
      read_liberty [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
  }
  # fakeram and fakeregfile come with one typical view, which serves every corner
  foreach master $macro_masters {
    read_liberty $liberty_dir/$master.lib
  }
  set_dont_use $layout_dont_use
}

proc set_wire_values {} {
  global platform_dir m8_resistance m9_resistance signal_layers clock_layers
  source $platform_dir/setRC.tcl
  # The kit's clock wire value is for M1 to M3; the tree runs on M5.
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc open_stage {name} {
  global flow_dir synth_corner
  read_kit_liberty $synth_corner
  read_db $flow_dir/$name.odb
  read_constraints constraints/func.sdc
  set_wire_values
}

# Every query of the constraints must find something: while they are read, a query that finds nothing
# stops the stage instead of leaving a constraint that does nothing.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [format {
      set found [strict_%s {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "%s $args matches nothing"
      }
      return $found
    } $query $query]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    stage_error "$file: $message"
  }
}

# Hold repair covers the scan paths too: with scan_en left free, the links into SI and the paths from the
# scan_in ports are timed as they are while shifting. The sign-off's functional mode holds scan_en low.
proc time_scan_paths {} {
  unset_case_analysis [get_ports scan_en]
}

# In shift mode cfg_clk_out carries scan_clk, and its hold is judged against the registers' mean arrival
# with the early and late derates over the whole path, some 40 ps at FF. Delay buffers go in ahead of the
# cfg_clk mux's scan_clk input, one at a time, until the port's worst hold slack over the session's scenes
# reaches margin. They delay the port and the cfg_clk registers in shift mode alone, so that the port's
# functional edge stays with the registers' mean arrival, which the AXI4-Lite budgets count from. Refresh
# is the command that times the new wires.
proc delay_shift_port_clock {margin refresh} {
  set port [get_ports cfg_clk_out]
  set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
  while {[is_repeater $cell]} {
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]] -filter "direction == output"]]
  }
  set mux [get_full_name $cell]
  set added {}
  while {1} {
    set slack 1e30
    foreach scene [sta::scenes] {
      foreach path [find_timing_paths -to $port -path_delay min -scenes [$scene name]] {
        set slack [expr {min($slack, [get_property $path slack])}]
      }
    }
    if {$slack == 1e30} {
      stage_error "cfg_clk_out has no hold check"
    }
    if {$slack >= $margin} break
    if {[llength $added] >= 16} {
      stage_error [format "cfg_clk_out misses hold by %.1f ps behind 16 delay buffers on scan_clk" $slack]
    }
    set pin [get_pins [scan_input $mux]]
    set box [[sta::sta_to_db_inst [get_cells $mux]] getBBox]
    unset_dont_touch [get_cells $mux]
    unset_dont_touch [get_nets -of_objects $pin]
    set buffer [insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name scan_clock_port -net_name scan_clock_port_net]
    set_dont_touch [get_cells $mux]
    lappend added [get_full_name $buffer]
    uplevel #0 $refresh
  }
  if {[llength $added]} {
    set_dont_touch $added
  }
  puts [format "cfg_clk_out: %d delay buffers on the cfg_clk mux's scan_clk input, hold slack %.1f ps" [llength $added] $slack]
  return $added
}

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

proc is_repeater {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}
}

# Entries {x y item} are halved across their longer side until each group spans at most span, width
# plus height.
proc split_by_span {entries span} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $entries] < 2} {
    return [list $entries]
  }
  set order [lsort -real -index [expr {$width >= $height ? 0 : 1}] $entries]
  set half [expr {[llength $order] / 2}]
  concat [split_by_span [lrange $order 0 [expr {$half - 1}]] $span] [split_by_span [lrange $order $half end] $span]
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

# In shift mode the three root muxes pass scan_clk. The cfg_clk mux sits behind the divider and the mac_clk
# tree is short, so scan_clk would reach their registers up to 400 ps before the core's, and every path
# between the domains, the memories' inputs and the ports would miss hold. Each of those two muxes takes
# scan_clk through a chain of delay buffers of its own, lengthened until its registers' mean arrival in
# shift mode lies within 10 ps of the core's. Domains holds sampled register clock pins of core, cfg and
# mac, and muxes the cfg and mac muxes; the shift constraints must be read.
proc balance_scan_clock {domains muxes report_file} {
  set tolerance 10.0
  set report [open $report_file w]
  puts $report [format "%-6s %14s %14s %8s" domain "before ps" "after ps" buffers]
  set core_mean [mean_latency scan_clk [get_pins [dict get $domains core]]]
  puts $report [format "%-6s %14.1f %14.1f %8d" core $core_mean $core_mean 0]
  set added {}
  dict for {domain mux} $muxes {
    set pin [scan_input $mux]
    set pins [get_pins [dict get $domains $domain]]
    set before [mean_latency scan_clk $pins]
    set mean $before
    set count 0
    while {$mean < $core_mean - $tolerance} {
      set box [[sta::sta_to_db_inst [get_cells $mux]] getBBox]
      set name scan_clock_${domain}_$count
      unset_dont_touch [get_cells $mux]
      lappend added [get_full_name [insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name $name -net_name ${name}_net]]
      set_dont_touch [get_cells $mux]
      estimate_parasitics -placement
      set mean [mean_latency scan_clk $pins]
      incr count
      if {$count > 60} {
        stage_error "scan_clk to the $domain mux needs more than 60 delay buffers"
      }
    }
    puts $report [format "%-6s %14.1f %14.1f %8d" $domain $before $mean $count]
  }
  close $report
  puts [exec cat $report_file]
  if {[llength $added]} {
    set_dont_touch $added
  }
  return $added
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}

proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# constraints that match nothing, endpoints that nothing times
proc check_constraints {} {
  set unconstrained [with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}]
  if {[string trim $text] ne ""} {
    puts $text
    stage_error "constraints leave endpoints untimed"
  }
}

# every supply pin on its net, and with legal rows each supply in one piece
proc check_supplies {placed} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        stage_error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
  if {!$placed} return
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      stage_error "supply $net is not in one piece: $message"
    }
  }
}

# every macro fixed inside the die, on the grid, and clear of the notch and of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set notch [find_notch]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      stage_error "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      stage_error "macro $name leaves the die"
    }
    if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
      stage_error "macro $name enters the notch"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      stage_error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $macros {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        stage_error "macros $name and $other overlap"
      }
    }
    lappend macros $name $box
  }
}

# the notch corner in database units, from the blockage that the floorplan made
proc find_notch {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      return [list [$box xMin] [$box yMin]]
    }
  }
  stage_error "no notch blockage in the floorplan"
}

# tool settings that OpenROAD lacks stand in tools/hooks, one file a stage
proc run_hooks {stage} {
  if {[file exists tools/hooks/$stage.tcl]} {
    uplevel #0 [list source tools/hooks/$stage.tcl]
  }
}

# setup slack of each clock, and the worst paths, at the slow corner with derates and uncertainty
proc report_stage_timing {stage} {
  global report_dir
  set summary [open $report_dir/${stage}_timing.txt w]
  puts $summary [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      set worst [expr {min($worst, $slack)}]
    }
    if {![llength $paths]} {
      puts $summary [format "%-12s %10s %12s %10s" $name - - -]
      continue
    }
    puts $summary [format "%-12s %10.1f %12.1f %10d" $name $worst $total $failing]
  }
  close $summary
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $report_dir/${stage}_paths.txt
  puts [exec cat $report_dir/${stage}_timing.txt]
}

# hold buffers beyond need on input ports' paths
# The hold repair stacks chains on the AXI4-Lite inputs' paths, on an input and again behind the gate that
# it shares with a register's own data, and a path through both chains keeps 60 to 140 ps more hold slack
# than it needs while its setup time at the port grows past the port budget (csr_wvalid: 776 ps against
# 744.8 at SS in the timing model). Each hold buffer on a port's slowest setup path in scene slow is taken
# out in a trial, and stays out if every endpoint behind it keeps keep_margin of hold in every scene; a
# port's walk ends at its first buffer that must stay. The global route and ECO stages call it after their
# hold repairs.
proc trim_port_hold_buffers {ports keep_margin} {
  set block [ord::get_db_block]
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set removed 0
  set tried 0
  foreach port [get_ports $ports -filter "direction == input"] {
    set path [lindex [find_timing_paths -scenes slow -from $port -path_delay max -group_path_count 1] 0]
    if {$path eq ""} continue
    set names {}
    foreach point [get_property $path points] {
      if {[regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> name]} {
        lappend names $name
      }
    }
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || ![string match BUFx* [[$inst getMaster] getName]]} continue
      set ends [lsort -unique [lmap p [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {get_full_name [get_property $p endpoint]}]]
      if {![llength $ends]} continue
      incr tried
      begin_trial
      remove_buffers $name
      set worst 1e9
      foreach scene $scenes {
        set p [lindex [find_timing_paths -scenes $scene -to [get_pins $ends] -path_delay min -group_path_count 1 -sort_by_slack] 0]
        if {$p ne ""} {
          set worst [expr {min($worst, [get_property $p slack])}]
        }
      }
      if {$worst >= $keep_margin} {
        end_trial -keep
        incr removed
      } else {
        end_trial -undo
        break
      }
    }
  }
  puts "hold buffers on [llength [get_ports $ports -filter {direction == input}]] ports: $removed of $tried tried taken back"
  return $removed
}
