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
R     u_gate_r, u_free_r   193, 88      140 ps  144.1 ps         146.5 ps
T     u_gate_t, u_free_t   70, 93       140 ps  137.5 ps         137.6 ps
X     u_gate_x, u_free_x   120, 162     140 ps  139.5 ps         140.9 ps
P     u_free_p             84, 115      140 ps  140.0 ps         141.1 ps
====  ==================== ============ ======= ================ ============

The places and the latencies after the tree come from ``flow/cts.tcl`` on the
placed database of a 233.28 x 222.48 um die, with parasitics estimated from the
placement. The routed latencies are those of ``make clock-report`` on the final
database with parasitics extracted by the flow, the database of the whole
sign-off run 008 in ``runs/``. Every tap lies within 7 ps of the plan, and the
specification allows 20.

The plan was 150 ps until the first routed database. There the padded trees
came out of routing some 5 ps later than the estimate, and the last flops of
region P and T reached 352 to 356 ps against the limit of 350 ps. Taps at
140 ps leave the registers 12 ps of margin.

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
gated or free, is brought to within 10 to 15 ps below the mean latency of the
latest one by delay buffers at its root, so that a region's enable registers
on its free branch see nearly the same clock as the region's registers.
cfg_clk is delayed the same way when it comes earlier than core_clk. Aimed at
the latest tree itself, the padded trees ended later than it after routing.

Each macro's clock pins get a buffer beside the macro. The buffers of one
gate hang on a driver halfway between the gate and its macros, fed from the
output of the tree's root buffer, and that driver is delayed to the registers'
latency like a tree. The macros thus sit on their region's tree at the
registers' latency and not on a tree of their own.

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

scan_clk
--------

In shift mode each root mux passes scan_clk. The cfg_clk mux then skips the
divider's chain and the mac_clk tree is short, so scan_clk reached the cfg_clk
flops 270 to 345 ps and the mac_clk flops 190 to 200 ps before the core's. Every path between
the domains, into the memories and to the ports missed hold in shift mode, and
repairing those paths in shift mode cost the functional mode 128 ps of setup.
The scan_clk inputs of the cfg_clk and mac_clk muxes therefore take their own
chains of BUFx2 delay buffers, 15 and 10 of them in run 008, until their flops' mean
latency in shift mode lies within 10 ps of the core's. The functional clocks do
not pass these chains. ``reports/7_cts_scan_clock.txt`` gives the means before
and after.

Results
-------

All figures are midway between early and late arrival, from run 008: after the
tree at SS on estimated parasitics, routed at SS, TT and FF on extracted ones.

================================== ============ ========== ========== ========== ==========
quantity                           limit        after the  routed SS  routed TT  routed FF
                                                tree, SS
================================== ============ ========== ========== ========== ==========
core_clk insertion, all registers  350 ps       345.7 ps   338.5 ps   258.3 ps   214.1 ps
and macros, latest
core_clk skew over all regions     80 ps        22.1 ps    17.9 ps    16.4 ps    17.8 ps
cfg_clk insertion, latest          420 ps       334.3 ps   333.9 ps   246.0 ps   197.0 ps
cfg_clk to core_clk at the         80 ps                   12.1 ps    10.3 ps    16.4 ps
crossing flops
mac_clk insertion, latest          350 ps       148.5 ps   146.9 ps   113.6 ps   95.8 ps
mac_clk skew                       80 ps        2.8 ps     4.6 ps     4.3 ps     4.4 ps
divider register                   none         114.0 ps   112.4 ps   83.2 ps    66.6 ps
================================== ============ ========== ========== ========== ==========

The divider register is left out of core_clk's insertion and skew, since it
runs at its chain's latency by design. The clock-pin slew reaches 42.5 ps at TT
against the 60 ps that sign-off allows, and each gate's enable meets setup at
SS by more than 400 ps.
