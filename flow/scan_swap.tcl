source flow/settings.tcl
source flow/common.tcl

open_stage 2_floorplan
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  stage_error "no scan_en net"
}

# flops to scan flops
# Each flop is replaced by the scan flop of the same drive and flavour under its own name. D, CLK and QN
# keep their nets and SE joins scan_en. Until the chains are stitched after placement, SI takes the flop's
# own QN, so that every pin is timed and each QN net carries the SI load it will have. Flops with an
# asynchronous reset have no scan twin and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([^_]+)_(.*)$} $master_name -> cell suffix]} continue
  if {![dict exists $scan_flop_map $cell]} continue
  set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $cell]_$suffix]
  if {$scan_master eq "NULL"} {
    stage_error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# bank clock gates
# Synthesis ties the test enable of each bank gate low. It joins scan_en, so that shift holds every gate
# open, as the regional gates' test enables already do in the RTL.
set bank_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_gate_cell} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr bank_gates
}
if {!$bank_gates} {
  stage_error "no bank clock gate of $bank_gate_cell in the netlist"
}
puts "joined the test enables of $bank_gates bank clock gates to scan_en"

global_connect
check_constraints
check_supplies 1
check_macros
save_stage 3_scan_swap
