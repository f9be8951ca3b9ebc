Clock trunk of teb_bridge
=========================

core_clk enters on the west edge and passes the root mux of the clock control
at its port. From the mux a trunk of placed buffers runs to four region taps,
one for each region of the specification (Regions and clock gates). The
region's clock gates stand at its tap, and below each gate the tree builder
makes the region's tree. The stage script is ``flow/cts.tcl``, and
``scripts/clock_report.tcl`` measures the clocks of a routed database.

Trunk
-----

Each tap gets a chain of BUFx16f buffers from the root mux. The first stands
beside the mux, and one more stands at the start of every 100 um along the
straight line to the tap, so that the last drives the final stretch into the
tap's gates. Trunk nets are routed at twice the width and twice the spacing of
their layer. A tap that comes early gets padding buffers beside its gates, and
the sizes of its buffers, from the tap back, then trim its latency to the plan
within 3 ps.

A tap stands where the registers and macros of its gates gather, on the
nearest place that is clear of the macros, their halos and the notch. The tap
places therefore follow the placement and move with it.

The latency of a tap is the arrival of core_clk at its gates' clock pins at SS,
midway between the early and the late arrival, as the port budgets count it.

====  ==================== ============ ======= ================ ============
tap   gates                place (um)   planned after the tree   routed
====  ==================== ============ ======= ================ ============
R     u_gate_r, u_free_r   162, 102     150 ps  151.2 ps         not routed
T     u_gate_t, u_free_t   76, 86       150 ps  149.5 ps         not routed
X     u_gate_x, u_free_x   109, 169     150 ps  149.8 ps         not routed
P     u_free_p             103, 56      150 ps  149.4 ps         not routed
====  ==================== ============ ======= ================ ============

The places and the latencies after the tree come from ``flow/cts.tcl`` on the
placed database of 100,458 cells and a 233.28 x 218.16 um die, with
parasitics estimated from the placement. No routed figure exists yet, for the
reasons under Open points.

Below the taps
--------------

The tree builder builds one tree below each gate, one below the cfg_clk mux
and one below the mac_clk mux, and leaves the trunk as it is. Its buffers are
SLVT BUFx12, BUFx16f and BUFx24 with up to 64 registers on a leaf, because
region T holds most of the registers and its gate and tree alone take some
185 ps.
The options that OpenROAD's command lacks, such as the bound on skew, come
from the stage's hook.

The tree builder balances each tree alone. Afterwards every core_clk tree,
gated or free, is brought to the mean latency of the latest one by delay
buffers at its root, so that a region's enable registers on its free branch
see the same clock as the region's registers. cfg_clk is delayed the same
way when it comes earlier than core_clk.

Each macro's clock pins get a buffer beside the macro. The buffers of one
gate hang on a driver next to the gate, fed from the output of the tree's root
buffer, and that driver is delayed to the registers' latency like a tree. The
macros thus sit on their region's tree at the registers' latency and not on a
tree of their own.

Divider and synchronizer
------------------------

The plan hung the cfg_clk divider at tap P. Its register, the inverter and
buffer behind it and the cfg_clk mux take 142 ps at SS, and the cfg_clk tree
94 ps, so behind tap P's 150 ps cfg_clk would reach its registers near 386 ps,
some 50 ps after core_clk and within 35 ps of its limit of 420 ps. The divider
therefore has a chain of its own from the root mux without padding, D in the
stage's report, and stands with the cfg_clk mux where the cfg_clk registers
gather. cfg_clk then lands within a few ps of core_clk. The divider's output
drives only the cfg_clk path, and a buffer takes its other loads, its own next
state and the scan chain, whose long wire would slow cfg_clk. The forwarded port
cfg_clk_out has a buffer of its own beside the mux.

The core reset synchronizer is the root's only other load. It gets a buffer
from tap P's net and is delayed to the registers' latency like a tree.

Results after the tree
----------------------

All figures are at SS, midway between early and late arrival, from the same
run as the tap table.

================================== ============ ============= ==========
quantity                           limit        after the     routed
                                                tree
================================== ============ ============= ==========
core_clk insertion, all registers  350 ps       325.9 to      not routed
and macros                                      347.7 ps
core_clk skew over all regions     80 ps        21.8 ps       not routed
cfg_clk insertion                  420 ps       354.0 to      not routed
                                                357.8 ps
mac_clk insertion                  350 ps       143.5 to      not routed
                                                148.9 ps
mac_clk skew                       80 ps        5.4 ps        not routed
divider register                   none         119.6 ps      not routed
================================== ============ ============= ==========

The divider register is left out of core_clk's insertion and skew, since it
runs at its chain's latency by design.

Open points
-----------

The global route of that run leaves 11 gcell edges over capacity, ten of them
on M6 in the channel between the two peer-state macros, so detailed routing
was not run. The macros also stand off the M4 track grid: their origins lie 6
to 30 nm from a multiple of 48 nm, and the router then finds no access point
for their pins.

On the earlier netlist of 138,705 cells, with some 25,000 registers below T's
gate spread over most of the die, the same script gave T's gate and tree about
210 ps and core_clk insertion of 350 to 378 ps. The insertion limit held on
the present netlist, with 17,012 registers below that gate, by 2.3 ps.
