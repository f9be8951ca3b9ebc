source flow/settings.tcl
source flow/common.tcl

set views_dir $flow_dir/views
set kit_corners {SS TT FF}
set modes {func shift}
set model_constraints $views_dir/timing_model.sdc

proc open_corner {corner} {
  global flow_dir views_dir platform_dir
  read_kit_liberty $corner
  read_db $flow_dir/11_final.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/teb_bridge_$corner.spef
  read_spef $views_dir/teb_bridge_$corner.spef
  # A driver whose net reaches no other pin has no wire, so it has no parasitics either. Any other driver
  # without them is a fault.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated} $annotation -> unannotated] || ![regexp {Found ([0-9]+) partially} $annotation -> partial]} {
    stage_error "report_parasitic_annotation printed no counts:\n$annotation"
  }
  set names [regexp -all -inline -line {^\s+\S+\s*$} $annotation]
  if {[llength $names] != $unannotated + $partial} {
    stage_error "report_parasitic_annotation listed [llength $names] of [expr {$unannotated + $partial}] drivers"
  }
  set block [ord::get_db_block]
  set faults {}
  set unloaded 0
  foreach name [lmap name $names {string map {\\ {}} [string trim $name]}] {
    if {[regexp {^(.*)/([^/]+)$} $name -> instance terminal] && [set inst [$block findInst $instance]] ne "NULL"} {
      set net [[$inst findITerm $terminal] getNet]
    } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
      set net [$port getNet]
    } else {
      stage_error "report_parasitic_annotation names $name, which the database lacks"
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr unloaded
    } else {
      lappend faults $name
    }
  }
  if {[llength $faults]} {
    stage_error "[llength $faults] drivers, such as [lindex $faults 0], have no extracted parasitics or have them in part"
  }
  puts "$unloaded drivers without a load have no parasitics"
}

# timing model and parasitics, one session a corner
# With several corners loaded, every view would take the slow corner's clock-to-output and hide hold misses
# at the top. The kit's extraction rules hold one model, so the three SPEF files carry the same wires and
# differ only in the corner whose session wrote them.
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  open_corner $corner
  set ::clock_tree_built 1
  read_constraints $model_constraints
  set_propagated_clock [all_clocks]
  write_timing_model -library_name teb_bridge_$corner -cell_name teb_bridge $views_dir/teb_bridge_$corner.lib
  exit
}

# constraints of each mode, with the port budgets' reference registers chosen on the SS extraction
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
  read_kit_liberty SS
  read_db $flow_dir/11_final.odb
  read_spef $views_dir/teb_bridge_SS.spef
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views_dir/teb_bridge_$mode.sdc
  exit
}

file delete -force $views_dir
file mkdir $views_dir

# The timing model is written from a copy of the functional constraints without set_driving_cell, because
# OpenROAD's model writer counts the clock port's driving cell into every arc.
set original [open constraints/func.sdc]
set copy [open $model_constraints w]
foreach line [split [read $original] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $original
close $copy

foreach {variable values} [list VIEWS_CORNER $kit_corners VIEWS_MODE $modes] {
  foreach value $values {
    set start [clock milliseconds]
    set ::env($variable) $value
    if {[catch {exec [info nameofexecutable] -threads $flow_threads -no_splash -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
      stage_error "the $value session failed"
    }
    unset ::env($variable)
    puts [format "views of %s written in %.1f s" $value [expr {([clock milliseconds] - $start) / 1000.0}]]
  }
}
file delete $model_constraints

# abstract and netlist
read_db $flow_dir/11_final.odb
set block [ord::get_db_block]
write_verilog $views_dir/teb_bridge.v

# The floorplan's obstructions keep the router out of the notch. They are dropped from this session's copy
# of the database, so that the abstract leaves the notch open for the MAC/PCS macro.
set notch [find_notch]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= [lindex $notch 0] && [$box yMin] >= [lindex $notch 1]} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $views_dir/teb_bridge.lef

# abstract checks
# Signal pins lie on M3 and M4 alone, and no obstruction reaches further into the notch than the half rail
# that the row below it shares.
set section ""
set pin_layers {}
set intrusions {}
set lef [open $views_dir/teb_bridge.lef]
foreach line [split [read $lef] \n] {
  regexp {^\s+LAYER (\S+)} $line -> layer
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set section $name
  } elseif {[regexp {^  OBS} $line]} {
    set section OBS
  } elseif {[regexp {^  END} $line]} {
    set section ""
  } elseif {$section ne "" && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {$section eq "OBS"} {
      set inside [expr {min([dbu $x1] - [lindex $notch 0], [dbu $y1] - [lindex $notch 1])}]
      if {$inside > [dbu [expr {$rail_width / 2}]]} {
        lappend intrusions "$layer $x0 $y0 $x1 $y1"
      }
    } else {
      dict lappend pin_layers $section $layer
    }
  } elseif {$section ne "" && [regexp {^\s+(POLYGON|VIA)\M} $line]} {
    stage_error "the abstract checks read rectangles alone, not: [string trim $line]"
  }
}
close $lef
if {[llength $intrusions]} {
  stage_error "[llength $intrusions] obstructions of the abstract enter the notch, such as [lindex $intrusions 0]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $pin_layers $name]} {
    stage_error "the abstract has no pin $name"
  }
  set outside [lsearch -all -inline -not -regexp [dict get $pin_layers $name] {^M[34]$}]
  if {[llength $outside]} {
    stage_error "pin $name of the abstract lies on [lindex $outside 0]"
  }
}

# every view present
set views {teb_bridge.lef teb_bridge.v teb_bridge_func.sdc teb_bridge_shift.sdc}
foreach corner $kit_corners {
  lappend views teb_bridge_$corner.lib teb_bridge_$corner.spef
}
foreach view $views {
  if {![file exists $views_dir/$view] || [file size $views_dir/$view] == 0} {
    stage_error "$views_dir/$view is missing or empty"
  }
  puts [format "%-24s %12d bytes" $view [file size $views_dir/$view]]
}
