Power grid below M8 at the frozen outline
=========================================

The specification allows 2.5% of static drop on each rail. Record 009 left the
grid at 3.85% on VDD and 16.6% on VSS, with two fixes shown on a scratch
database and kept out because they moved the outline. Both are now in the
flow at the frozen die: the row under the notch's south edge ends at the notch,
and a pad that lies partly over the block feeds the straps under that part.
With the die and the notch fixed figures of the floorplan, the shorter row no
longer moves the outline.

The bump script's loops began at the first bump inside the block, at 25 um for
VDD and 50 um for VSS, so they left out the VSS bumps at x = 0 and y = 0. The
chip's bump grid runs on past the block at the same 50 um pitch, so those bumps
lie on the block's west and south edges with half of each pad over the block,
and by the rule above they feed the straps under that half. The script now
starts each rail's grid at its first pad that reaches the block. No bump moved.

The worst place in every attempt was the pacer's rate macro at (4.22, 13.92)
um in the south-west corner, beside the two peer-state macros. The sign-off's
power check gives each macro its Liberty power plus the specification's
figures: each peer-state macro draws 5.9 to 6.8 mW, about 29 W/mm2, and the
macros together draw 69.3 mW of the block's 120.3 mW. With two M5 strap pairs
over a register file, 12 mV lay between the macro's M4 pins and the logic
beside it. Candidates were ranked with a quick estimate of the same mesh
(within 0.1% of the sign-off at the baseline, pessimistic by up to 0.4% on
the chosen grid) and then judged by ``signoff run --only power,ir`` on the
routed database, since the power check needs routed nets.

============================================ ======= ======= ========== ===========
grid and sources                             VDD     VSS     GR edges   setup, GR /
                                                             over       routed
============================================ ======= ======= ========== ===========
committed grid, pads from 25 and 50 um       3.31%   5.65%   0          +39.8 /
                                                                        +41.3 ps
M8 and M9 at 6.4 um pitch alone (estimate)   2.62%   4.03%
plus macro M5 at 2.7 um (estimate)           2.12%   3.61%
the same, edge VSS pads counted (estimate)   2.12%   1.79%
chosen grid, edge VSS pads counted           2.04%   1.36%   0          +51.2 /
                                                                        +49.8 ps
chosen grid, edge VSS pads left out          2.04%   3.55%
plus M7 at 5.4 um (estimate)                 1.90%   3.25%
plus M8 and M9 2.0 um wide (estimate)        1.73%   2.82%
============================================ ======= ======= ========== ===========

The chosen grid doubles the M8 and M9 straps (1.6 um wide at a 6.4 um pitch)
and puts the M5 straps over the macros at half the core pitch, 2.7 um, so that
three strap pairs cross each 64x64 and 128x64 register file and six each
256x64 RAM. The core's M5, M6 and M7 straps, the cut pitches between M6 and M7
and between M8 and M9, and every macro's place stay as they were. The
specification (Power and IR drop) derives the grid.

Without the edge VSS pads no grid within the kit's widths meets the limit on
VSS: the estimate with the most metal reaches 2.82%, since the corner lies 55
um from the nearest VSS bump inside the block. The block's VSS figure
therefore rests on the chip having its VSS bumps on the block's west and south
edges, which the integration notes state.

On the routed database of the chosen grid the router reported no violation,
and the sign-off's drc, lvs, grid, macros and routing checks passed. DRC's
tolerated markers of stock-block rules rose from 75,426 to 97,460, all of the
rise in V7.M8.AUX.2 (23,263 to 45,113) from the added M7 to M8 vias; the deck
sampled 111 of 552 windows, as before.
