source flow/settings.tcl
source flow/common.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "11_final"}]
set corner FF
set report_file $report_dir/${stage}_hold_buffers.txt

if {![file exists $flow_dir/$stage.odb]} {
  stage_error "no database $flow_dir/$stage.odb"
}
read_kit_liberty $corner
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# cells by name
# Every hold repair of the flow names its buffers hold*. The delay cells of the forwarded clock and of
# scan_clk are counted beside them but are no hold buffers.
set hold_buffers {}
set forward_delays 0
set scan_delays 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name]} {
    lappend hold_buffers $inst
  } elseif {[string match clock_forward_delay* $name]} {
    incr forward_delays
  } elseif {[string match scan_clock_* $name]} {
    incr scan_delays
  }
}
if {![llength $hold_buffers]} {
  stage_error "$stage has no hold buffer"
}

# masters by role
set roles {}
proc role {master} {
  global roles
  set name [$master getName]
  if {![dict exists $roles $name]} {
    if {[$master isBlock]} {
      dict set roles $name macro
    } else {
      set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
      if {$lib_cell eq ""} {
        stage_error "$name has no timing model"
      }
      if {[get_property $lib_cell is_sequential] || [get_property $lib_cell is_clock_gate]} {
        dict set roles $name register
      } else {
        dict set roles $name logic
      }
    }
  }
  dict get $roles $name
}

# The endpoints of a hold buffer are the register, clock gate, macro and port pins that its output reaches
# through repeaters and logic. Some repairs put the buffer ahead of a gate rather than of the register.
proc endpoints {inst} {
  set found {}
  set seen {}
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[role [$load getMaster]] eq "logic"} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend found [list [role [$load getMaster]] "[$load getName]/[[$iterm getMTerm] getName]"]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
    }
    set nets $next
  }
  return $found
}

set buffer_endpoints {}
set timed_pins {}
foreach inst $hold_buffers {
  set found [endpoints $inst]
  dict set buffer_endpoints [$inst getName] $found
  foreach endpoint $found {
    dict set timed_pins [lindex $endpoint 1] [lindex $endpoint 0]
  }
}

# one corner on extracted wires
# The extraction leaves dangling outputs such as unread macro bits unannotated, so only drivers with loads
# count.
set spef $flow_dir/${stage}_hold_buffers_$corner.spef
set_wire_values
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  stage_error "report_parasitic_annotation printed no count:\n$annotation"
}
set loaded 0
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
  if {[string match {Found * partially unannotated drivers.} $line]} break
  set name [string trim $line]
  if {[regexp {^(\S+)/([^/\s]+)$} $name -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL" \
      && [set iterm [$inst findITerm $pin_name]] ne "NULL"} {
    set net [$iterm getNet]
  } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
    set net [$bterm getNet]
  } else {
    stage_error "unparsed line of report_parasitic_annotation: $line"
  }
  if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
    incr loaded
  }
}
if {$loaded} {
  stage_error "$loaded of $unannotated unannotated drivers have loads, so $stage is not routed"
}

# hold slack of each endpoint by mode
# Shift mode takes over the timing scene, so the functional slacks are read first.
set slacks {}
foreach mode {func shift} {
  set_mode $mode
  read_constraints constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  dict for {name kind} $timed_pins {
    set pin [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    dict set slacks $mode $name [get_property $pin slack_min]
  }
}

# kind of each buffer
# An endpoint is shift-mode when its shift hold slack is lower than its functional one, or when only shift
# mode checks its hold. A buffer is shift-mode when all its endpoints are, and functional otherwise.
# Where both modes time the same path, their slacks differ by less than 0.1 ps, so a shift slack within
# slack_tolerance of the functional one counts as equal.
set slack_tolerance 0.5
proc checked {slack} {
  string is double -strict $slack
}

set counts [dict create "macro input" 0 functional 0 shift-mode 0]
set unresolved {}
dict for {name found} $buffer_endpoints {
  set kinds [lsort -unique [lmap endpoint $found {lindex $endpoint 0}]]
  if {"macro" in $kinds} {
    dict incr counts "macro input"
    continue
  }
  set timed 0
  set functional 0
  foreach endpoint $found {
    set pin [lindex $endpoint 1]
    set func_slack [dict get $slacks func $pin]
    set shift_slack [dict get $slacks shift $pin]
    if {[checked $func_slack]} {
      incr timed
      if {![checked $shift_slack] || $shift_slack >= $func_slack - $slack_tolerance} {
        set functional 1
      }
    } elseif {[checked $shift_slack]} {
      incr timed
    }
  }
  if {!$timed} {
    lappend unresolved $name
  } elseif {$functional} {
    dict incr counts functional
  } else {
    dict incr counts shift-mode
  }
}

# report
set report [open $report_file w]
foreach channel [list $report stdout] {
  puts $channel "Hold buffers of $stage by the endpoints they delay, $corner corner, extracted parasitics,"
  puts $channel "hold slacks of the two modes equal within $slack_tolerance ps\n"
  puts $channel [format "%-30s %6s" kind count]
  dict for {kind count} $counts {
    puts $channel [format "%-30s %6d" $kind $count]
  }
  puts $channel [format "%-30s %6d" "without timed endpoints" [llength $unresolved]]
  puts $channel [format "%-30s %6d" total [llength $hold_buffers]]
  puts $channel ""
  puts $channel [format "%-30s %6d" "forwarded clock delay cells" $forward_delays]
  puts $channel [format "%-30s %6d" "scan_clk delay buffers" $scan_delays]
}
close $report
if {[llength $unresolved]} {
  stage_error "hold buffers that reach no timed endpoint: [llength $unresolved], first [lindex $unresolved 0]"
}
