Clock trunk and trees at 16 peers
=================================

flow/cts.tcl built the core_clk trunk and the leaf trees on the placed database
of record 002, and flow/route.tcl ran global routing (8 threads). Figures are at
SS, midway between early and late arrival.

===================================== ========== ======================
figure                                limit      measured
===================================== ========== ======================
tap latency P, R, T, X (plan 150 ps)  plan +- 20 149.4, 151.2, 149.5, 149.8
core_clk insertion, flops and macros  350 ps     325.9 to 347.7 ps
core_clk skew, all regions            80 ps      21.8 ps
cfg_clk insertion                     420 ps     354.0 to 357.8 ps
mac_clk insertion                     350 ps     143.5 to 148.9 ps
mac_clk skew                          80 ps      5.4 ps
setup WNS after the tree, core_clk    0          +29 ps
setup WNS after global route          0          +43.5 ps
hold buffers                                     5,059
global route overflow                 0          11 gcell edges
===================================== ========== ======================

On the earlier 32-peer netlist, region T held about 25,000 registers spread over
most of the die, and its gate and tree took about 210 ps. core_clk insertion
then reached 350 to 378 ps. At 16 peers T is compact enough, but the margin is
only 2.3 ps, so insertion stays a risk while the placement moves.

The cfg_clk divider hangs on its own chain from the root mux. At tap P cfg_clk
would reach its flops about 50 ps after core_clk. On its own chain it lands
within a few ps of core_clk at the crossing flops.

Detailed routing was not started, for three causes found in the layout and the
router's messages. All 14 macro origins lay 6 to 30 nm off the M4 track grid,
so the router found no access point for 2,316 macro pins (DRT-0073) in a trial.
With the macros snapped in a scratch session, 312 of the remaining 317 markers
sat at the west pins of one payload macro, where the grid's M5 straps start
0.24 um from the pin edge. The overflow lies on M6 in the channel between the
two peer-state macros. The fixes go into the macro placement and power grid
scripts.
