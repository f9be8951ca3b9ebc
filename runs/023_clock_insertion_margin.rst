Clock insertion and tap margin on the head's RTL
================================================

The layout of commit ca0d396 missed two clock targets of the own checks (record
022): core_clk insertion read 350.6 ps against 350, and tap P 119.0 ps, below
the plan's lower bound of 120. The same RTL was laid out again from a clean
clone with 8 threads, and the flow's scripts reproduced the record's figures
(core_clk +14.4 ps at global route, 350.4 ps and tap P 118.9 ps on the routed
database).

Cause
-----

Tap P was already early at the clock stage, which estimated 118.5 ps against
the aim of 124. The trims ran two rounds over the four taps and then an SLVT
pass for a tap still late, which swapped tap R's first trunk buffer from an LVT
BUFx16f to an SLVT BUFx6f. Every first trunk buffer loads the root mux, so the
lighter load moved taps P, T and X 3.6 ps earlier after their trims had ended.
Putting the LVT BUFx16f back on the clock stage's database brought tap P from
118.5 to 122.1 ps.

The latest register was an ungated one of region T at 352.0 ps in the estimate.
Region T's 23,184 sinks cover the whole core, and its path ran through the
regional gate (25 ps), the tree builder's root buffer beside the gate (27 ps)
and five more levels whose first wires were 137 and 180 um long:

::

    u_clock_control.u_gate_t.u_cell/CLK    120.2  ICGx5_ASAP7_75t_SL
    clkbuf_0__032574_/A                    146.4  BUFx24_ASAP7_75t_SL   net 15 um
    clkbuf_1_0_0__032574_/A                182.0  BUFx16f_ASAP7_75t_SL  net 138 um
    clkbuf_3_3__f__032574_/A               220.3  BUFx16f_ASAP7_75t_SL  net 180 um
    clkbuf_4_1__f__032574_/A               264.3  BUFx16f_ASAP7_75t_SL  net 123 um
    clkbuf_leaf_136__032574_/A             305.1  BUFx12_ASAP7_75t_SL   net 94 um
    u_tx.u_framer.link[125][5]$_DFFE_PP_   352.0                        net 32 um, 48 pins

Larger tree buffers made it later, since each level then loads the wire before
it more (360 to 368 ps with BUFx24 on its levels). The estimate was not the fault.
The clock wire value set by ``flow/common.tcl`` changes no clock net's
estimate, and routing put the taps 0.4 to 2.2 ps after the estimate and the
latest register 1.6 ps before it. The global route's own estimate put the taps
5 to 10 ps and the latest register 24 ps later than the extracted wires, so it
is no guide to the clock.

Fix
---

Commit be7255a changes the clock stage in three ways. The tap trims go round
until all four taps lie within 3 ps of the aim in one round, and a buffer keeps
its flavour when trimmed. The taps aim at 130 ps rather than 124. The regional
gates are ICGx8DC, and behind the latest tree's gate the tree builder's root
buffer is taken out where the tree's mean comes sooner without it. Three
attempts on the same placement, each judged at the clock stage, led there. All
three trim in rounds, aim at 130 ps and end with ICGx8DC gates:

============================================== ============ ===================
attempt                                        taps, ps     latest, ps
============================================== ============ ===================
head's flow                                    118.5-124.1  352.0
every root buffer out, ICGx8DC while building  127.9-132.3  336.7, cfg_clk 395.2
the same, ICGx5 while building                 127.9-132.3  348.9, X's macros
ICGx5 while building, latest tree's root out   127.9-132.3  342.3
============================================== ============ ===================

With ICGx8DC in place the tree builder made the cfg_clk tree 35 ps and the mac_clk
tree 20 ps slower, with their root buffers 22 and 62 um from their muxes, and
cfg_clk's latest register came to 395.2 ps against core_clk's 336.7, so the
gates stand as ICGx5 while the trees are built. Behind an early tree's gate the
balance puts a delay cell, which then drove the first level's wires, with 187 ps
of slew at region X's macro driver, so only the latest tree loses its root
buffer. The same flow
without taking out region T's root buffer read 344.0 ps at the clock stage, and
its global route left one gcell edge over capacity, so that variant was not
routed.

Results
-------

``make views`` then ``make clock-report``, ``make hold-buffers``, ``make
port-budgets``, ``make check-final`` and ``make room``, on the RTL of commit
ca0d396 with the flow of be7255a:

========================================= ================ ================
figure                                    head (ca0d396)   be7255a
========================================= ================ ================
taps at the clock stage, estimate         118.5 to 124.1   127.9 to 132.3
taps routed, plan 140 +- 20 ps            119.0 to 126.5   128.4 to 137.3
core_clk insertion at SS, limit 350 ps    350.6 (miss)     341.4
core_clk skew, worst corner               42.6             46.9 (FF)
cfg_clk insertion, apart at the crossing  not recorded     350.5, 41.8
global route, edges over capacity         0                0
detailed route violations                 0                0
ECO check setup, core_clk and cfg_clk     +18.7, +17.1     +30.1, +29.5
ECO check hold, SS and FF                 not recorded     +17.5, +8.1
hold buffers, limit 7,500                 7,897 (miss)     8,022 (miss)
least port hold margin at FF              12.9 (TLP in)    15.6 (TLP in)
floorplan check                           76 passed        76 passed
strip edges at capacity, free strip rows  6, 200.1 um2     8, 200.2 um2
========================================= ================ ================

The hold buffers split into 709 at macro inputs, 3,558 functional and 3,755 in
shift mode, against 3,744 at macro inputs and functional together and 4,153 in
shift mode on the head. The first two rose by some 500 while the spread of the
clock grew. On the routed databases before the ECO stage, at SS, region T's
sinks read 298.7 to 341.4 ps against the head's 314.6 to 348.9, since the root
buffer's removal brought region T's early branches 16 ps sooner and its latest
register only 7.5 ps, and core_clk as a whole read 295.8 to 341.4 ps against
314.6 to 350.4. One trial balanced the other trees to region T's mean rather
than 10 ps below it: core_clk skew fell to 35.0 ps at SS and the insertion read
341.9 ps, but the hold buffers rose to 8,266 (759 at macro inputs, 3,784
functional, 3,723 in shift mode), so the offset stays at 10 ps and the count
stays over its limit. Which launch and capture trees the functional ones sit
between was not traced.

Not run: the sign-off, the scan shift test and the equivalence check, since
nothing before the clock stage changed. The final layout will be made on
changed RTL, whose placement will differ, and region T's tree moved by up to 8
ps at the clock stage with small changes at the tree builder's inputs on this
placement, so the 8.6 ps left under the insertion limit is no settled margin.
