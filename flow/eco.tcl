source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

read_corner_views
read_db $flow_dir/9_route.odb
set_wire_values
set ::clock_tree_built 1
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

proc read_extraction {name} {
  global flow_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/$name.spef
  read_spef $flow_dir/$name.spef
}

# violations left by the route
read_extraction 10_eco_before
report_stage_timing 10_eco_before
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
puts [format "routed worst slack: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

if {$setup_slack < 0 || $hold_slack < 0} {
  # Each cell's master, place and nets before the repair, so that the wires of every net whose pins changed
  # or moved can be taken out for the router.
  set before {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] $nets]
  }

  # repair
  # Only new and resized cells move: the others are locked around legalisation.
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin $repair_setup_margin
  }
  repair_timing -hold -hold_margin 0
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

global_connect
check_supplies 1
check_macros
save_stage 10_eco

# timing on extracted wires, after the save
read_extraction 10_eco
report_stage_timing 10_eco
