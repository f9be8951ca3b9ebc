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

The tap places are fixed figures of the frozen floorplan, where the registers
and macros of each region gathered on the first placed database at the frozen
outline (record 011), each on a place clear of the macros, their halos and the
notch. The clock stage puts the gates there and fails if a place is taken. Its
report, ``reports/7_cts_taps.txt``, gives each tap's distance from the centre
of its sinks. Placement does not keep the regions where they were: after the
framer change of design review row l, eight flops in all, the centres lay 27
to 72 um from the taps, and the trunk and the trees below still met the plan.

The root mux stands at the core_clk pin on the west edge, at the height of the
notch's south edge (123.12 um). Every trunk runs in a straight line from the
root mux to its tap, and none crosses the notch, which takes the north-east
corner. Tap R lies in the pool's channel south of the notch, so its trunk runs
east below the notch's south edge. Tap X lies west of the notch, so its trunk
runs north-east and stays west of the notch's west edge (140.40 um). The
retransmit memories are reached from tap R and the RX payload memories from
tap X, each through the macro drivers below.

The latency of a tap is the arrival of core_clk at its gates' clock pins at SS,
midway between the early and the late arrival, as the port budgets count it.

====  ==================== ============ ============ ======= ================ ============
tap   gates                place (um)   sinks' centre planned after the tree   routed
                                        away (um)
====  ==================== ============ ============ ======= ================ ============
R     u_gate_r, u_free_r   192.3, 88.2  44.8         140 ps  145.2 ps         148.9 ps
T     u_gate_t, u_free_t   70.9, 92.7   26.6         140 ps  139.3 ps         143.2 ps
X     u_gate_x, u_free_x   119.1, 163.8 71.9         140 ps  140.1 ps         142.5 ps
P     u_free_p             81.4, 117.3  48.1         140 ps  140.9 ps         138.9 ps
====  ==================== ============ ============ ======= ================ ============

The latencies after the tree come from ``flow/cts.tcl`` with parasitics
estimated from the placement. The routed latencies are those of ``make
clock-report`` on the final database after the ECO stage, with parasitics
extracted by the flow, at commit ae1513a and in the release run of record 014
in ``runs/``. Every tap lies within 9 ps of the plan, and the specification
allows 20.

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
state and the scan chain, whose long wire would slow cfg_clk.

The forwarded port cfg_clk_out has a buffer of its own, which the tree builder
hangs on a leaf of the cfg_clk tree. In shift mode the port carries scan_clk and
keeps the shift budget of every output, so its edge must not lead the
registers' mean arrival. The clock stage and the ECO stage add BUFx2 delay
cells ahead of that buffer until the port meets hold in shift mode with 15 and
10 ps to spare (3 at the clock stage and none at the ECO stage in the final
database). The same cells delay the port in functional mode: at SS its edge
comes some 100 ps after the cfg_clk registers' mean (386 to 453 ps against 286
to 339 ps), within the AXI4-Lite budgets, which count from the port (record
013 and the integration notes).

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
chains of BUFx2 delay buffers, 17 and 8 of them in the final database, until
their flops' mean latency in shift mode lies within 10 ps of the core's. The functional clocks do
not pass these chains. ``reports/7_cts_scan_clock.txt`` gives the means before
and after.

Results
-------

All figures are midway between early and late arrival, from ``make
clock-report`` on the final database of commit ae1513a.

================================== ============ ========== ========== ==========
quantity                           limit        routed SS  routed TT  routed FF
================================== ============ ========== ========== ==========
core_clk insertion, all registers  350 ps       335.8 ps   256.8 ps   214.6 ps
and macros, latest
core_clk skew over all regions     80 ps        33.0 ps    34.8 ps    37.9 ps
cfg_clk insertion, latest          420 ps       318.5 ps   235.3 ps   188.8 ps
cfg_clk to core_clk at the         80 ps        18.1 ps    24.4 ps    29.4 ps
crossing flops
mac_clk insertion, latest          350 ps       143.3 ps   112.2 ps   95.6 ps
mac_clk skew                       80 ps        9.0 ps     8.3 ps     8.7 ps
divider register                   none         89.4 ps    65.6 ps    52.3 ps
================================== ============ ========== ========== ==========

The divider register is left out of core_clk's insertion and skew, since it
runs at its chain's latency by design. The clock-pin slew reaches 43.8 ps at TT
against the 60 ps that sign-off allows.

Each regional enable is registered one cycle ahead from its region's pending
work (specification, Regions and clock gates). At SS with 5% OCV against its
gate's early clock, the enables of u_gate_r, u_gate_t and u_gate_x meet setup
by 465.4, 476.7 and 418.7 ps in the clock report. The sign-off times the same
checks as setup at the ICG cells' enable pins, within its setup item at SS, and
``tests/gating_idle`` shows each gated region stopping within 10 cycles of its
last work (limit 16), while in the bench's sustained workload run, with the
same gates, every TLP arrives.
