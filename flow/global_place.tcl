source flow/settings.tcl
source flow/common.tcl

open_stage 3_scan_swap
check_constraints
run_hooks global_place

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_stage_timing 4_global_place
check_supplies 0
check_macros
save_stage 4_global_place
