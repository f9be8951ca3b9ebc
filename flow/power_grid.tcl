# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The notch is an obstruction on every layer, so the straps stop at its edges.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macro grids
# The macros' supply pins are M4 straps; M5 straps over each macro reach them and join the core's M6.
# The grid's halo is half that of the rows, so the core's M5 straps still cross the first rail beside a macro.
# The router reaches the signal pins from the halo and through the first M5 tracks over the pin edge. With
# the core's offset the first strap pair over an R0 macro began 0.24 um from its pins and left them no
# access, so the pairs keep a whole row halo from either edge. The offset is the strap's centre, counted
# from the macro's west edge whatever its orientation.
set grid_halo [expr {$macro_row_halo / 2}]
set macro_strap [dict replace $macro_m5_strap -offset [expr {$macro_row_halo + [dict get $macro_m5_strap -width] / 2}]]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 {*}$macro_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# straps clear of the pin edges
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        if {[$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} continue
        if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} continue
        set clearance [expr {min(abs([$wire xMin] - $edge), abs([$wire xMax] - $edge))}]
        if {$clearance < [dbu $macro_row_halo] - 1} {
          stage_error [format "an M5 strap of %s lies %.3f um from the pins of %s" $net [microns $clearance] [$inst getName]]
        }
      }
    }
  }
}
