source flow/settings.tcl
source flow/common.tcl

# The clocks of a routed database at SS, TT and FF, one session a corner as sign-off times them, on
# parasitics extracted afresh. Without CLOCK_CORNER the script runs itself once for each corner and then
# joins their tables into one report; it exits 1 when a target is missed or a figure can't be made.
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "11_final"}]
set kit_corners {SS TT FF}
set report_file $report_dir/clock_report.txt

# targets of the specification, in ps
set tap_plan 140.0
set tap_allowance 20.0
set core_insertion_max 350.0
set core_skew_max 80.0
set cfg_insertion_max 420.0
set cfg_core_max 80.0
set mac_insertion_max 350.0
set mac_skew_max 80.0
set clock_slew_max 60.0
set port_share 0.05
set port_offset_max 30.0

if {![info exists ::env(CLOCK_CORNER)]} {
  foreach corner $kit_corners {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -threads $flow_threads -no_splash -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
      puts "ERROR: the $corner session failed"
      exit 1
    }
  }
  set failed 0
  set report [open $report_file w]
  puts $report "Clocks of $stage at [join $kit_corners {, }], ps, midway between early and late arrival\n"
  foreach corner $kit_corners {
    set part [open $report_dir/clock_report_$corner.txt]
    set text [read $part]
    close $part
    puts $report $text
    incr failed [regexp -all -line {^FAIL} $text]
  }
  puts $report [expr {$failed ? "$failed targets missed" : "every target met"}]
  close $report
  puts [exec cat $report_file]
  exit [expr {$failed ? 1 : 0}]
}

set corner $::env(CLOCK_CORNER)
read_kit_views $corner
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/clock_report_$corner.spef
read_spef $flow_dir/clock_report_$corner.spef
file delete $flow_dir/clock_report_$corner.spef
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {[Uu]nannotated[^0-9]*([0-9]+)} $annotation -> unannotated]} {
  stage_error "report_parasitic_annotation printed no count:\n$annotation"
}
if {$unannotated} {
  stage_error "$unannotated drivers have no extracted parasitics, so $stage is not routed"
}

proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc output_net {cell} {
  get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

proc is_repeater {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}
}

proc is_gate {cell} {
  string match ICG* [get_property $cell ref_name]
}

# The clock network from a net down: regional gates met on the way, and every other load that is no
# repeater. The walk passes the bank clock gates, which stand beside their registers below a regional gate
# or a clock mux, and collects them in bank_gates.
set bank_gates {}
proc walk {net} {
  global bank_gates
  set gates {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[is_gate $cell] && [get_property $pin lib_pin_name] eq "CLK"} {
          if {[string match u_clock_control.* [get_full_name $cell]]} {
            lappend gates $cell
          } else {
            lappend bank_gates $cell
            lappend next [output_net $cell]
          }
        } elseif {[is_repeater $cell]} {
          lappend next [output_net $cell]
        } else {
          lappend sinks $pin
        }
      }
    }
    set nets $next
  }
  list $gates $sinks
}

proc root_net {port} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  if {[llength $loads] != 1} {
    stage_error "$port does not drive one root mux"
  }
  output_net [get_cells -of_objects $loads]
}

proc summary {pins} {
  set values [lmap pin $pins {latency $pin}]
  list [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set lines {}
proc line {text} {
  global lines
  lappend lines $text
}

proc verdict {ok text} {
  line "[expr {$ok ? {pass} : {FAIL}}]: $text"
}

# trees
# core_clk's trunk ends in the clock gates; the sinks below each gate form its tree, and those on the trunk
# itself are the root's. cfg_clk's and mac_clk's trees start at their muxes.
lassign [walk [root_net core_clk]] gates root_sinks
if {![llength $gates]} {
  stage_error "no clock gate below core_clk"
}
set trees {}
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $gates] {
  if {![regexp {u_(gate|free)_([a-z])\.} [get_full_name $gate] -> kind tap]} {
    stage_error "clock gate [get_full_name $gate] names no tap"
  }
  lassign [walk [output_net $gate]] inner sinks
  if {[llength $inner]} {
    stage_error "clock gate [get_full_name [lindex $inner 0]] stands below [get_full_name $gate]"
  }
  dict set trees "[string toupper $tap] [expr {$kind eq {gate} ? {gated} : {free}}]" [list core_clk $sinks]
  dict lappend tap_gates [string toupper $tap] $gate
}
# The divider register, which the cfg_clk source follows through repeaters, runs at its trunk's latency by
# plan. It is shown alone and takes no part in core_clk's insertion and skew.
set cfg_source [get_cells -of_objects [get_property [get_clocks cfg_clk] sources]]
set cfg_mux [get_cells -of_objects [get_pins -of_objects [output_net $cfg_source] -filter "direction == input"]]
set divider $cfg_source
while {[is_repeater $divider]} {
  set divider [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $divider -filter "direction == input"]] -filter "direction == output"]]
}
set divider_pins {}
set other_root_sinks {}
foreach pin $root_sinks {
  if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name $divider]} {
    lappend divider_pins $pin
  } else {
    lappend other_root_sinks $pin
  }
}
if {![llength $divider_pins]} {
  stage_error "the cfg_clk divider [get_full_name $divider] is not clocked from the core_clk trunk"
}
dict set trees "root" [list core_clk $other_root_sinks]
dict set trees "divider" [list core_clk $divider_pins]
dict set trees "cfg" [list cfg_clk [lindex [walk [output_net $cfg_mux]] 1]]
dict set trees "mac" [list mac_clk [lindex [walk [root_net mac_clk]] 1]]

line "== $corner"
line ""
line [format "%-4s %-44s %10s %12s" tap gates "x, y um" "latency"]
dict for {tap tap_cells} $tap_gates {
  set values [lmap gate $tap_cells {latency [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set box [[sta::sta_to_db_inst [lindex $tap_cells 0]] getBBox]
  line [format "%-4s %-44s %10s %12.1f" $tap [join [lmap gate $tap_cells {string map {u_clock_control. {} .u_cell {}} [get_full_name $gate]}] ", "] \
    [format "%.0f, %.0f" [microns [$box xMin]] [microns [$box yMin]]] $mean]
  dict set tap_latency $tap $mean
}
line ""
line [format "%-10s %-10s %7s %9s %9s %9s" tree clock sinks min mean max]
set clock_pins {}
dict for {name tree} $trees {
  lassign $tree clock pins
  if {![llength $pins]} {
    line [format "%-10s %-10s %7d" $name $clock 0]
    continue
  }
  line [format "%-10s %-10s %7d %9.1f %9.1f %9.1f" $name $clock {*}[summary $pins]]
  if {$name ne "divider"} {
    dict lappend clock_pins $clock {*}$pins
  }
}

# targets
# Insertion limits hold at SS; skew, the crossing and the port registers at every corner; clock-pin slew at TT.
line ""
set core_pins [dict get $clock_pins core_clk]
lassign [summary $core_pins] count core_min core_mean core_max
lassign [summary [dict get $clock_pins cfg_clk]] count cfg_min cfg_mean cfg_max
lassign [summary [dict get $clock_pins mac_clk]] count mac_min mac_mean mac_max
if {$corner eq "SS"} {
  dict for {tap value} $tap_latency {
    verdict [expr {abs($value - $tap_plan) <= $tap_allowance}] [format "tap %s at %.1f, plan %.0f within %.0f" $tap $value $tap_plan $tap_allowance]
  }
  verdict [expr {$core_max <= $core_insertion_max}] [format "core_clk insertion at most %.1f, limit %.0f" $core_max $core_insertion_max]
  verdict [expr {$cfg_max <= $cfg_insertion_max}] [format "cfg_clk insertion at most %.1f, limit %.0f" $cfg_max $cfg_insertion_max]
  verdict [expr {$mac_max <= $mac_insertion_max}] [format "mac_clk insertion at most %.1f, limit %.0f" $mac_max $mac_insertion_max]
}
verdict [expr {$core_max - $core_min <= $core_skew_max}] [format "core_clk skew over all regions %.1f, limit %.0f" [expr {$core_max - $core_min}] $core_skew_max]
verdict [expr {$mac_max - $mac_min <= $mac_skew_max}] [format "mac_clk skew %.1f, limit %.0f" [expr {$mac_max - $mac_min}] $mac_skew_max]

# The crossing flops are the ends of every timed path between core_clk and cfg_clk. A path from an input
# port, such as cfg_rst_n with its cfg_clk budget, has no flop at its start and is left out.
set crossing {}
set crossing_gates {}
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]]} continue
    if {[get_property $start direction] eq "output"} {
      set start [get_pins -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
    }
    set end_cell [get_cells -of_objects $end]
    set end [get_pins -quiet -of_objects $end_cell -filter "lib_pin_name == CLK"]
    # A clock gate that a crossing path enables is no flop: its enable is judged against the gate's early
    # clock with the other gate enables, and its clock pin comes before the registers or macro behind it.
    if {[string match ICG* [get_property $end_cell ref_name]]} {
      if {[llength $end] == 1} {
        dict set crossing_gates [get_full_name $end] $end
      }
      set end {}
    }
    if {[llength $start] == 1 && [llength $end] == 1} {
      dict set crossing [get_full_name $start] [list $from $start]
      dict set crossing [get_full_name $end] [list $to $end]
    }
  }
}
set sides {}
dict for {name entry} $crossing {
  dict lappend sides [lindex $entry 0] [lindex $entry 1]
}
if {![dict exists $sides core_clk] || ![dict exists $sides cfg_clk]} {
  stage_error "no timed path joins core_clk and cfg_clk"
}
lassign [summary [dict get $sides core_clk]] core_count crossing_core_min crossing_core_mean crossing_core_max
lassign [summary [dict get $sides cfg_clk]] cfg_count crossing_cfg_min crossing_cfg_mean crossing_cfg_max
set apart [expr {max($crossing_cfg_max - $crossing_core_min, $crossing_core_max - $crossing_cfg_min)}]
line [format "crossing flops: %d on core_clk at %.1f to %.1f, %d on cfg_clk at %.1f to %.1f" \
  $core_count $crossing_core_min $crossing_core_max $cfg_count $crossing_cfg_min $crossing_cfg_max]
verdict [expr {$apart <= $cfg_core_max}] [format "cfg_clk and core_clk at the crossing flops at most %.1f apart, limit %.0f" $apart $cfg_core_max]
dict for {name pin} $crossing_gates {
  line [format "clock gate enabled across the clocks, not a crossing flop: %s at %.1f" $name [latency $pin]]
}

if {$corner eq "TT"} {
  set slew 0.0
  set worst ""
  foreach pin [concat {*}[dict values $clock_pins]] {
    set value [get_property $pin slew_max]
    if {$value > $slew} {
      set slew $value
      set worst [get_full_name $pin]
    }
  }
  verdict [expr {$slew <= $clock_slew_max}] [format "clock-pin slew at most %.1f at %s, limit %.0f" $slew $worst $clock_slew_max]
}

# Each regional gate's enable meets setup against the gate's early clock, with the SDC's derates.
if {$corner eq "SS"} {
  foreach gate $gates {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set path [find_timing_paths -to $enable -path_delay max -group_path_count 1]
    if {![llength $path]} {
      if {[string match *u_gate_* [get_full_name $gate]]} {
        verdict 0 "no timed path ends at the enable of [get_full_name $gate]"
      }
      continue
    }
    verdict [expr {[get_property $path slack] >= 0}] [format "enable of %s meets setup with %.1f" [get_full_name $gate] [get_property $path slack]]
  }
  # each bank gate's enable likewise, against the gate's own early clock; the worst of each clock is shown
  set bank_worst {}
  set bank_untimed 0
  foreach gate $bank_gates {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set path [find_timing_paths -to $enable -path_delay max -group_path_count 1]
    if {![llength $path]} {
      incr bank_untimed
      continue
    }
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $bank_worst $clock] || $slack < [lindex [dict get $bank_worst $clock] 0]} {
      dict set bank_worst $clock [list $slack [get_full_name $gate]]
    }
  }
  verdict [expr {[llength $bank_gates] > 0 && !$bank_untimed}] \
    [format "%d bank clock gates below the regional gates and muxes, %d with no timed enable" [llength $bank_gates] $bank_untimed]
  dict for {clock worst} $bank_worst {
    verdict [expr {[lindex $worst 0] >= 0}] [format "bank gate enables on %s meet setup, worst %.1f at %s" $clock {*}$worst]
  }
}

# Registers on port paths stand within the larger of 5% of the period and 30 ps of their clock's mean over
# every register, as the port budgets assume; macros and dividers take no part in the mean.
set port_registers {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_pins -quiet -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "lib_pin_name == CLK"]
  if {[llength $end] == 1} {
    dict set port_registers [get_full_name $end] $end
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 20] {
  set start [get_property $path startpoint]
  if {[get_property $start direction] eq "output"} {
    set start [get_pins -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
  }
  if {[llength $start] == 1 && [get_property $start direction] eq "input"} {
    dict set port_registers [get_full_name $start] $start
  }
}
dict for {clock pins} $clock_pins {
  set registers {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock] && ![llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} {
      lappend registers $pin
    }
  }
  set mean [lindex [summary $registers] 2]
  set period [get_property [get_clocks $clock] period]
  set allowed [expr {max($port_share * $period, $port_offset_max)}]
  set worst 0.0
  set count 0
  foreach pin $registers {
    if {![dict exists $port_registers [get_full_name $pin]]} continue
    set worst [expr {max($worst, abs([latency $pin] - $mean))}]
    incr count
  }
  if {$count} {
    verdict [expr {$worst <= $allowed}] [format "%s: %d port registers within %.1f of the mean %.1f, allowed %.1f" $clock $count $worst $mean $allowed]
  }
}

set part [open $report_dir/clock_report_$corner.txt w]
puts $part [join $lines \n]
close $part
