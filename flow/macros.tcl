# Each layout of the outline places the macros anew.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus UNPLACED
  }
}

# mirrored pairs
# A macro has its pins on its west edge in R0 and on its east edge in MY. The west macro of a pair is
# mirrored, so both face one channel of macro_channel, and the back edges of neighbouring pairs abut.
proc place_pair {west east x y} {
  global macro_channel
  set width [microns [[$west getMaster] getWidth]]
  $west setPlacementStatus PLACED
  $east setPlacementStatus PLACED
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $macro_channel}] $y] -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

proc pair_width {west east} {
  global macro_channel
  expr {[microns [[$west getMaster] getWidth]] + $macro_channel + [microns [[$east getMaster] getWidth]]}
}

proc snap {value step} {
  expr {$step * floor($value / $step + 1e-9)}
}

# pool, region R
# Two rows of four, flush with the east edge, with the channels' mouths pool_mouth below the notch, where
# the TX crossing sits. Bank b of beat address a mod 4 has a lo and a hi half. The lo halves of all four
# banks face the west channel and the hi halves the east one, so each mouth holds one complete 4:1 read
# mux of 64 bits. Where the rows left under the pool would be too short for taps, it sits flush with the
# south edge instead.
set pool {}
foreach inst [macro_instances fakeram_256x64] {
  if {![regexp {u_bank(\d)_(lo|hi)} [$inst getName] -> bank half]} {
    stage_error "pool macro [$inst getName] has no bank and half in its name"
  }
  dict set pool $half$bank $inst
}
if {[dict size $pool] != 8} {
  stage_error "the pool has [dict size $pool] macros, not 8"
}
set pool_height [microns [[[dict get $pool lo0] getMaster] getHeight]]
set pool_width [expr {[pair_width [dict get $pool lo0] [dict get $pool lo1]] + [pair_width [dict get $pool hi0] [dict get $pool hi1]]}]
set pool_x [snap [expr {$die_width - $pool_width}] $site_width]
set pool_y [snap [expr {$notch_y - $pool_mouth - 2 * $pool_height}] $row_height]
if {$pool_y < $short_row + $macro_row_halo} {
  set pool_y 0.0
}
if {$notch_y - 2 * $pool_height - $pool_y < $pool_mouth} {
  stage_error "the pool leaves less than $pool_mouth um below the notch"
}
if {$pool_x + $pool_width > $die_width} {
  stage_error "the pool does not fit the die width"
}
set east_x [expr {$pool_x + [pair_width [dict get $pool lo0] [dict get $pool lo1]]}]
place_pair [dict get $pool lo0] [dict get $pool lo1] $pool_x [expr {$pool_y + $pool_height}]
place_pair [dict get $pool hi0] [dict get $pool hi1] $east_x [expr {$pool_y + $pool_height}]
place_pair [dict get $pool lo2] [dict get $pool lo3] $pool_x $pool_y
place_pair [dict get $pool hi2] [dict get $pool hi3] $east_x $pool_y

# payload, region X
# One row of two pairs in the middle of the north-west part, between the deframer at the RX crossing
# and the egress at the west edge. Both channels open north and south.
set payload [macro_instances fakeregfile_128x64]
if {[llength $payload] != 4} {
  stage_error "found [llength $payload] payload macros, not 4"
}
lassign $payload first second third fourth
set payload_width [expr {[pair_width $first $second] + [pair_width $third $fourth]}]
set payload_height [microns [[$first getMaster] getHeight]]
set payload_x [snap [expr {($notch_x - $payload_width) / 2}] $site_width]
set payload_y [snap [expr {($notch_y + $die_height - $payload_height) / 2}] $row_height]
place_pair $first $second $payload_x $payload_y
place_pair $third $fourth [expr {$payload_x + [pair_width $first $second]}] $payload_y

# peer state, region P
# One pair centred in the south-west quarter, between the pacer, the CSR and the TX peer-state pipeline.
set peer_state [macro_instances fakeregfile_64x64]
if {[llength $peer_state] != 2} {
  stage_error "found [llength $peer_state] peer-state macros, not 2"
}
lassign $peer_state first second
set state_height [microns [[$first getMaster] getHeight]]
set state_x [snap [expr {($die_width / 2 - [pair_width $first $second]) / 2}] $site_width]
set state_y [snap [expr {($notch_y - $state_height) / 2}] $row_height]
place_pair $first $second $state_x $state_y
