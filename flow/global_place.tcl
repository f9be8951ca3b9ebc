source flow/settings.tcl
source flow/common.tcl

open_stage 3_scan_swap
check_constraints
run_hooks global_place

# descriptor store region
# The region serves global placement alone and is removed after it, so that no later stage or view
# carries it. Legalization then moves the registers by a row or two at most.
set block [ord::get_db_block]
set store_region [odb::dbRegion_create $block descriptor_store]
odb::dbBox_create $store_region {*}[lmap value $store_box {dbu $value}]
$store_region setRegionType INCLUSIVE
set store_group [odb::dbGroup_create $store_region descriptor_store]
set store_members {}
foreach inst [$block getInsts] {
  if {[string match u_tx.u_descriptors.* [$inst getName]]} {
    dict set store_members $inst 1
  }
}
set store_registers [dict size $store_members]
if {!$store_registers} {
  stage_error "no register of the descriptor store (u_tx.u_descriptors) to place"
}

# Synthesis names the store's registers alone. Its slot and peer muxes are found as the cells that take two
# or more inputs from the store's cells, level by level. Left out of the region, they stood in a ring
# round its edge, and global routing overflowed there.
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[dict exists $store_members $inst] || [[$inst getMaster] isBlock]} continue
    set from_store 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [dict exists $store_members [$driver getInst]]} {
          incr from_store
          break
        }
      }
    }
    if {$from_store >= 2} {
      dict set store_members $inst 1
      set grown 1
    }
  }
}
foreach inst [dict keys $store_members] {
  $store_group addInst $inst
}
puts "descriptor store: $store_registers registers and [expr {[dict size $store_members] - $store_registers}] mux cells held in x [lindex $store_box 0] to [lindex $store_box 2], y [lindex $store_box 1] to [lindex $store_box 3] um"

global_placement -timing_driven -density $place_density -random_seed $place_seed

odb::dbGroup_destroy $store_group
odb::dbRegion_destroy $store_region

estimate_parasitics -placement
report_stage_timing 4_global_place
check_supplies 0
check_macros
save_stage 4_global_place
