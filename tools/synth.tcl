source flow/settings.tcl
lassign $argv out_dir sdc
set sources [lrange $argv 2 end]

set_thread_count $flow_threads

# slow corner, LVT first, macros last
foreach flavour $flavours {
  foreach group $cell_groups {
    read_liberty [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${flavour}_${synth_corner}_nldm_*.lib*]] 0]
  }
}
foreach master $macro_masters {
  read_liberty $liberty_dir/$master.lib
}
set_dont_use $dont_use_cells
# the bank clock gate is the one clock cell that synthesis may choose
unset_dont_use $bank_gate_cell
read_lef $tech_lef

# registers as written
# Constant and equal registers stay, so that the sign-off's RTL comparison pairs every register by name,
# and no register holds the complement of its RTL value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_memory_limit $memory_bits_max

read_rtl -top teb_bridge {*}$sources
link_design teb_bridge

# clock cells
# Gates, root muxes and the divider buffer are instantiated in the RTL. The always-enabled gates would
# otherwise become wires, and the tree balances on all of them.
set clock_cells [get_cells -hierarchical *u_cell]
set_dont_touch $clock_cells

read_sdc -read_dir /opt/signoff $sdc

# register banks behind clock gates; their test enables are tied low here and join scan_en with the scan
# swap
set_clock_gating -cells $bank_gate_cell -min_bits $bank_gate_bits_min -max_bits $bank_gate_bits_max -except $bank_gate_except

synthesize -stages $out_dir/1_synth_stages
write_netlist $out_dir/1_synth.v
report_results > $out_dir/reports/1_synth_results.txt
report_cell_usage > $out_dir/reports/1_synth_cells.txt
report_checks -path_count 20 > $out_dir/reports/1_synth_paths.txt
write_cell_counts -netlist $out_dir/1_synth.v -top teb_bridge $out_dir/reports/1_synth_counts.txt
