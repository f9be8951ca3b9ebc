# Each layout of the outline places the macros anew.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus UNPLACED
  }
}

# pin tracks
# Every macro pin is a shape on a layer that runs east to west. The macro's y must put each pin's centre
# on one of that layer's tracks, or the router finds no access point on the pin. Its x puts the centre
# midway between two tracks of the vertical layer above. With a track over the pins the router drops its
# cuts onto them, and their metal then crowds the next pins and the macro's own supply shapes: the
# payload macros kept some 1,500 violations so, and none half a pitch away. The pins of a master lie on
# one pitch.
proc pin_track_origin {master orient axis} {
  set origins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getDirection] ne "HORIZONTAL"} {
          stage_error "[$master getName] has pin [$mterm getName] on [$layer getName], which does not run east to west"
        }
        if {$axis eq "y"} {
          set tracks [[ord::get_db_block] findTrackGrid $layer]
          lassign [$tracks getGridPatternY 0] first count pitch
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          set tracks [[ord::get_db_block] findTrackGrid [[$layer getUpperLayer] getUpperLayer]]
          lassign [$tracks getGridPatternX 0] first count pitch
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$orient eq "MY"} {
            set centre [expr {[$master getWidth] - $centre}]
          }
          set centre [expr {$centre - $pitch / 2}]
        }
        dict set origins [expr {($first - $centre) % $pitch}] $pitch
      }
    }
  }
  if {[dict size $origins] != 1} {
    stage_error "the pins of [$master getName] lie on no common track pitch"
  }
  return $origins
}

# the nearest origin on the pin tracks, downward or upward
proc on_pin_tracks {master orient axis value direction} {
  lassign [pin_track_origin $master $orient $axis] origin pitch
  set value [dbu $value]
  set below [expr {$value - ($value - $origin) % $pitch}]
  if {$direction eq "up" && $below < $value} {
    set below [expr {$below + $pitch}]
  }
  microns $below
}

# mirrored pairs
# A macro has its pins on its west edge in R0 and on its east edge in MY. The west macro of a pair is
# mirrored, so both face one channel. The channel grows by less than a track pitch to put the east macro's
# pins on tracks. Returns the pair's east end.
proc pair_places {west east x y} {
  global macro_channel
  set width [microns [[$west getMaster] getWidth]]
  set y [on_pin_tracks [$west getMaster] MY y $y down]
  if {[on_pin_tracks [$east getMaster] R0 y $y down] != $y} {
    stage_error "[$west getName] and [$east getName] have their pins on different tracks"
  }
  set x [on_pin_tracks [$west getMaster] MY x $x up]
  set east_x [on_pin_tracks [$east getMaster] R0 x [expr {$x + $width + $macro_channel}] up]
  list $x $east_x $y [expr {$east_x + [microns [[$east getMaster] getWidth]]}]
}

proc place_pair {west east x y} {
  lassign [pair_places $west $east $x $y] x east_x y end
  $west setPlacementStatus PLACED
  $east setPlacementStatus PLACED
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  return $end
}

proc pair_width {west east} {
  global macro_channel
  expr {[microns [[$west getMaster] getWidth]] + $macro_channel + [microns [[$east getMaster] getWidth]]}
}

proc snap {value step} {
  expr {$step * floor($value / $step + 1e-9)}
}

# pool, region R
# Two rows of four, flush with the east and south edges, with the channels' mouths toward the notch, where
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
# Macros back to back or one above the other keep macro_row_halo apart. Closer, the router's wires to the
# pins at one macro's edge ran into the other's supply shapes, and no row fits between them.
set pool_width [expr {[pair_width [dict get $pool lo0] [dict get $pool lo1]] + $macro_row_halo + [pair_width [dict get $pool hi0] [dict get $pool hi1]]}]
set pool_master [[dict get $pool lo0] getMaster]
# The pool stands on the south edge, its pins on tracks, and its channels open north toward the TX
# crossing. With the pool 15 um below the notch, the framer's logic filled the 21 um strip under it, a
# pocket whose wires can leave only westward, and every global route left M6 edges there over capacity.
set pool_y [on_pin_tracks $pool_master MY y 0.0 up]
set upper_y [on_pin_tracks $pool_master MY y [expr {$pool_y + $pool_height + $macro_row_halo}] up]
if {$notch_y - $pool_height - $upper_y < $pool_mouth} {
  stage_error "the pool leaves less than $pool_mouth um below the notch"
}

# The pool starts where its east end, pins on tracks, comes flush with the east edge.
proc pool_end {x} {
  global pool pool_y macro_row_halo
  set middle [lindex [pair_places [dict get $pool lo0] [dict get $pool lo1] $x $pool_y] 3]
  lindex [pair_places [dict get $pool hi0] [dict get $pool hi1] [expr {$middle + $macro_row_halo}] $pool_y] 3
}
set pool_x [expr {$die_width - $pool_width}]
while {[pool_end $pool_x] > $die_width} {
  set pool_x [expr {$pool_x - 0.001}]
}
if {$die_width - [pool_end $pool_x] >= $site_width} {
  stage_error "the pool ends [expr {$die_width - [pool_end $pool_x]}] um short of the east edge"
}
foreach {y west_pair east_pair} [list $upper_y {lo0 lo1} {hi0 hi1} $pool_y {lo2 lo3} {hi2 hi3}] {
  set middle [place_pair [dict get $pool [lindex $west_pair 0]] [dict get $pool [lindex $west_pair 1]] $pool_x $y]
  place_pair [dict get $pool [lindex $east_pair 0]] [dict get $pool [lindex $east_pair 1]] [expr {$middle + $macro_row_halo}] $y
}

# payload, region X
# Two pairs one above the other in the middle of the north-west part, between the deframer at the RX
# crossing and the egress at the west edge. All four macros share the write data and feed one read mux,
# so their pins face one channel, which opens north and south. With the pairs side by side, the write
# data and two banks' read data crossed two macros on M6, one track over capacity at global route.
set payload [macro_instances fakeregfile_128x64]
if {[llength $payload] != 4} {
  stage_error "found [llength $payload] payload macros, not 4"
}
lassign $payload first second third fourth
set payload_width [pair_width $first $second]
set payload_master [$first getMaster]
set payload_height [microns [$payload_master getHeight]]
set payload_x [snap [expr {($notch_x - $payload_width) / 2}] $site_width]
set lower_y [snap [expr {($notch_y + $die_height) / 2 - $payload_height - $macro_row_halo / 2}] $row_height]
set lower_y [on_pin_tracks $payload_master MY y $lower_y down]
set upper_y [on_pin_tracks $payload_master MY y [expr {$lower_y + $payload_height + $macro_row_halo}] up]
place_pair $first $second $payload_x $upper_y
place_pair $third $fourth $payload_x $lower_y

# peer state, region P
# The pacer's rate macro and the TX peer-state macro stand one above the other in the south-west
# corner, flush with the west and south edges, both mirrored so that their pins face east, where the
# pacer, the CSR and the TX peer-state pipeline sit. As a facing pair, the TX pipeline's wires crossed
# the TX macro on M6 beyond its capacity. Standing inside the quarter, the stack was a wall of 57 um that
# the wires of the logic west of it crossed on M6, up to 26 edges over capacity. The TX macro is on top,
# nearer the framer, and the stack ends below the TLP ingress pins.
set peer_state [macro_instances fakeregfile_64x64]
if {[llength $peer_state] != 2} {
  stage_error "found [llength $peer_state] peer-state macros, not 2"
}
set pacer_state {}
set tx_state {}
foreach inst $peer_state {
  switch -glob [$inst getName] {
    u_pacer.* {set pacer_state $inst}
    u_tx.* {set tx_state $inst}
  }
}
if {$pacer_state eq "" || $tx_state eq ""} {
  stage_error "the peer-state macros are not one of the pacer and one of the TX path"
}
set state_width [microns [[$tx_state getMaster] getWidth]]
set state_height [microns [[$tx_state getMaster] getHeight]]
set state_x [on_pin_tracks [$tx_state getMaster] MY x 0.0 up]
set state_y 0.0
foreach inst [list $pacer_state $tx_state] {
  set y [on_pin_tracks [$inst getMaster] MY y $state_y up]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $state_x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  set state_y [expr {$y + $state_height + $macro_row_halo}]
}
set state_top [expr {$state_y - $macro_row_halo}]
