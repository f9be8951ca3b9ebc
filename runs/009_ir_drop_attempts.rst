Static IR drop
==============

The specification allows 2.5% of static drop on each rail, with the grid fed at
pad-sized sources on M9 at the chip's bumps: VDD on a 50 um grid from (25, 25)
um, VSS on the same grid from (50, 50) um, each pad 20 um square.

.. list-table::
   :header-rows: 1

   * - database
     - VDD drop
     - VSS drop
     - worst place
   * - grid to M9, pads wholly over the block (record 007, commit 6dac581)
     - 3.86%
     - 12.18%
     - VDD at the pool's bank 3 high macro in the south-east corner, VSS on
       the rail on the notch's south edge
   * - the same grid (record 008, commit 4587d4b)
     - 3.85%
     - 16.61%
     - as in record 007
   * - the row under the notch stops at the notch, and pads across the
       outline or the notch's edge feed the straps under their part over the
       block (scratch checkout of commit 4587d4b)
     - 3.31%
     - 5.64%
     - the pacer's rate macro in the south-west corner
   * - as the row before, with M8 and M9 straps at half the pitch, 6.4 um,
       twice the metal (scratch checkout)
     - 2.64%
     - 3.99%
     - the pacer's rate macro in the south-west corner

The first row came from the whole run of record 007, and record 008 repeated it.
The VSS drop lay on the upper rail of the last row under the notch. That rail
runs on the notch's south edge, where the straps above stop and the power grid
found no place for a via, so 93 um of it were fed from its west end alone. In
the third row that row stops at the notch, which costs 25 um2 of rows. The VDD
drop lay in the south-east corner, 50 um from the nearest bump that the source
points counted, because pads that crossed the outline were left out. On the chip
the bump grid runs on past the block, so such a pad feeds the block's straps
under its part over the block, and the source points of the third row say so.

The third row comes from ``signoff run --only ir`` on a flow run of commit
4587d4b with both changes, in a scratch checkout. The worst place moved to the
pacer's rate macro in the south-west corner, 15 um from the nearest VDD bump and
55 um from the nearest VSS bump. The drop grows with the distance to the bump of
its rail, so the upper grid (M7 to M9, whose M9 the sign-off reads at 0.4 ohm a
square) carries most of it, and the macro's own M5 straps add to it.

The two changes are not in the repository. With 25 um2 fewer rows the floorplan
stage settled on a die of 235.44 x 222.48 um instead of the frozen 233.28 x
222.48 um, and the whole sign-off run of record 008 had to stay on the committed
database. They are, in ``flow/floorplan.tcl``, shortening the row whose top lies
on the notch's south edge to end at the notch like the rows above it, and in
``scripts/bump_sources.tcl``, keeping every pad that overlaps the block and the
straps' parts under it. On that scratch database the other own checks passed:
the clock report (core_clk at most 345.5 ps at SS), the final floorplan check
(55.0% of the rows) and the scan shift test, with setup +60.8 ps and hold +6.5
ps at the ECO stage.

The third attempt doubled the M8 and M9 straps of both rails, at the same
width and half the pitch, on the same scratch database; the kit's maximum
width on M8 is 2 um, so wider straps were not possible. The drop fell to 2.64%
on VDD and 3.99% on VSS, still at the corner macro. What is left lies below
M8: the macro's supply reaches its M4 pins through two pairs of M5 straps, and
the corner is the farthest point of the die from a VSS bump. A denser macro
grid or a VSS bump nearer the corner, which is the chip's choice, would be the
next steps. The item stays open in ``signoff/pending`` with the committed
figures of record 008 and the best figures of three attempts, 2.64% on VDD and
3.99% on VSS, none of whose changes is in the repository.
