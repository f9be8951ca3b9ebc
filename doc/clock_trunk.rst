Clock trunk of teb_bridge
=========================

core_clk enters on the west edge and passes the root mux of the clock control
at its port. From the mux a trunk of placed buffers runs to four region taps,
one for each region of the specification (Regions and clock gates). The
region's clock gates stand at its tap, and below each gate the tree builder
makes the region's tree, in which the bank clock gates stand beside their
registers (specification, Register banks behind clock gates). The stage script
is ``flow/cts.tcl``, and ``scripts/clock_report.tcl`` measures the clocks of a
routed database.

Trunk
-----

Each tap gets a chain of BUFx16f buffers from the root mux. The first stands
beside the mux, and one more stands at the start of every 100 um along the
straight line to the tap, so that the last drives the final stretch into the
tap's gates. Trunk nets are routed at twice the width and twice the spacing of
their layer. A tap that comes early gets padding buffers beside its gates, and
the sizes of its buffers, from the tap back, then trim its latency to its aim
within 3 ps. The aim is 130 ps, 10 ps below the plan's 140 ps, so that the
latest registers keep their margin under the insertion limit while the routed
taps stay some 8 ps above the plan's lower bound of 120 ps. Tap R's trunk wraps
under the notch and stays late at every LVT size: with LVT alone it came to 147
ps after routing, and the latest register behind its gate to 352.7 ps at SS. A
tap still late after its trims therefore gets SLVT trunk buffers, trimmed from
the tap back in the same way.

The first buffer of every chain loads the root mux, so a trim at one tap moves
the others. In the layout of commit ca0d396 the SLVT trim of tap R's first
buffer, made after the other taps had been trimmed, left taps P, T and X 3.6 ps
early, and tap P came to 118.9 ps routed, below the plan's 120. The trims
therefore go round the four taps again, six rounds at most, until all of them
lie within 3 ps of the aim in one round, and a buffer keeps its flavour when it
is trimmed. In the layout of commit b850cd9 every tap lay within 3 ps of the
aim after the first round (record 025).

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

====  ==================== ============ ============= ======= ================ ============
tap   gates                place (um)   sinks' centre aim     after the tree   routed
                                        away (um)
====  ==================== ============ ============= ======= ================ ============
R     u_gate_r, u_free_r   192.3, 88.2  11.4          130 ps  132.4 ps         137.2 ps
T     u_gate_t, u_free_t   70.9, 92.7   7.6           130 ps  132.4 ps         136.5 ps
X     u_gate_x, u_free_x   119.1, 163.8 21.0          130 ps  130.1 ps         131.1 ps
P     u_free_p             81.4, 117.3  3.2           130 ps  129.6 ps         127.9 ps
====  ==================== ============ ============= ======= ================ ============

Every figure of the table is of the layout of commit b850cd9 (record 025 in
``runs/``). The latencies after the tree come from ``flow/cts.tcl`` with
parasitics estimated from the placement (``reports/7_cts_taps.txt``). The
routed latencies are those of ``make clock-report`` on the final database, with
parasitics extracted by the flow. Every tap lies within 12.1 ps of the plan's
140 ps, and the specification allows 20. Tap R's buffers are three BUFx12f in
SLVT. The others start with a BUFx16f and end in a BUFx4 or BUFx6f in LVT.
Routing put taps R, T and X 1.0 to 4.8 ps after the estimate and tap P 1.7 ps
before it, and the latest register 0.6 ps before it, so the estimate at
the clock stage is the one to judge the trunk by.
The clock wire value that ``flow/common.tcl`` sets takes no part in that
estimate, which follows each net's likely layers.

The plan was 150 ps until the first routed database. There the padded trees
came out of routing some 5 ps later than the estimate, and the last flops of
region P and T reached 352 to 356 ps against the limit of 350 ps. With the bank
gates, taps at 128 ps left the last flops of region T at 345 ps after the tree,
and at 124 ps they reached 337.2 ps routed in release 1.2. With the descriptor
store's 6,177 flops behind region T's gate, its latest register reached 344.6
ps routed in release 1.3. In the layout of commit caca6cc, whose channel below
the notch corner moved placement throughout, it reached 361.3 ps, over the
limit, and 350.4 ps with the RTL of commit ca0d396 (record 022). With the
trims in rounds, taps at 130 ps, the ICGx8DC regional gates and the root buffer
taken out behind region T's gate, it reached 341.4 ps on the same placement
(record 023), and it reaches 338.9 ps in the layout of commit b850cd9 (record
025).

Below the taps
--------------

Before the tree is built, each bank gate is copied until every copy's registers
lie within 20 um, width plus height, and each copy stands at the middle of its
registers with the gate's clock, enable and test enable (1,951 copies of 1,286
gates in the layout of commit b850cd9). Synthesis spreads a bank by bit, so one
gate's registers lay up to 170 um apart, and without the copies region T's tree
reached 435 ps of slew and 104 ps of skew. A copy drives at most 32 clock pins
and takes the place of a leaf buffer. The gate and its copies take their test
enable from one buffer that stands in the gate's place on its scan_en leaf.
The repairs leave that net alone, so the ECO stage takes every such buffer
whose worst pin sees more than 280 ps of slew to the next size until none does,
to stay clear of the sign-off's slew limit. In the layout of commit b850cd9
none of them needed a larger size (record 025).

The tree builder builds one tree below each regional gate, one below the cfg_clk
mux and one below the mac_clk mux, and leaves the trunk as it is. Its buffers are
SLVT BUFx12, BUFx16f and BUFx24 with up to 64 sinks on a leaf, registers or bank
gates, and the stage's hook bounds its skew at 30 ps and aims its slew at 70 ps.
The bound on skew holds the bank gates' branches near the ungated registers
beside them; at 60 ps they ended 40 ps apart, and hold repair paid for it. The
regional gates take ICGx8DC in SLVT in place of the RTL's ICGx2. The tree
builder built the cfg_clk and mac_clk trees 20 to 35 ps slower, with their root
buffers far from their muxes, when the regional gates were ICGx8DC during its
run, so the gates stand as ICGx5 while the trees are built and take ICGx8DC
again afterwards, the cell that the taps were trimmed with.

The tree builder puts a root buffer beside each regional gate. Region T's
registers cover the whole core from one gate, and the tree with the latest mean
sets the insertion of all trees once they are balanced. The stage therefore
takes out the root buffer behind the latest tree's gate, so that the gate drives
the first level itself, and keeps the change only where the tree's mean comes
sooner. In the layout of commit b850cd9 region T's mean came 5.5 ps sooner at
the clock stage (321.1 against 326.6 ps). A tree behind an earlier gate keeps
its root buffer, since the balance puts delay cells at its root, and one of
them would then drive the first level's wires with slow edges (187 ps of slew
at region X's macro driver in a trial).

The tree builder balances each tree alone. Afterwards every core_clk tree,
gated or free, is brought to within 10 to 15 ps below the mean latency of the
latest one by delay buffers at its root, so that a region's enable registers
on its free branch see nearly the same clock as the region's registers.
cfg_clk is delayed the same way when it comes earlier than core_clk. Aimed at
the latest tree itself, the padded trees ended later than it after routing.

Each macro clock pin has a clock gate of its own in its memory wrapper. The
macro gates of one regional gate hang on a BUFx24 driver beside that gate, each
gate beside its pin, and the driver is delayed like a tree to 10 ps before the
registers' latency. Each macro gate then takes the size that brings its pin
nearest that aim. Behind the tree's root buffer, as before the macro gates, the
macros of regions R and X came 10 to 14 ps after the registers. At the registers'
latency their inputs took some 1,000 hold buffers, which crowded the pool's
channels until global route left edges over capacity there.

Divider and synchronizer
------------------------

The cfg_clk divider, the inverter and buffer behind it and the cfg_clk mux stand
beside the root mux, and the divider register, an SDFHx3, takes the root's net
itself. Behind tap P cfg_clk would reach its registers some 50 ps after core_clk,
and behind a trunk buffer of its own 25 to 40 ps after it once the cfg_clk tree
held bank gates. The divider's output, and each repeater behind it, drive the
cfg_clk path alone, and a buffer takes their other loads, the divider's own next
state and the scan chain, whose long wires would slow cfg_clk. The CSR's cfg_clk
registers stay ungated: with bank gates their tree put cfg_clk 84 ps from
core_clk at the crossing flops.

The forwarded port cfg_clk_out has a buffer of its own beside the port on the
south edge. The buffer stays out of the tree builder's work, and afterwards
hangs on the net of the cfg_clk tree, and takes the size, that put its output
nearest the cfg_clk registers' mean arrival (a net two levels below the tree's
root, 0.1 ps from the mean in the estimate of record 025). On a leaf of the
tree the port came 30 to 37 ps after the registers, which the AXI4-Lite
outputs' hold margin and the inputs' setup lost.
In shift mode the port carries scan_clk and keeps the shift budget of every
output, so its edge must not lead the registers' mean arrival with the early
and late derates on its own path, some 40 ps at FF. Where it would, BUFx2
delay buffers go ahead of the cfg_clk mux's scan_clk input, until the port
meets hold in shift mode with 10 ps to spare at the clock stage and 5 ps at the
ECO stage. The layout of commit b850cd9 took seven of them at the clock stage
and none at the ECO stage (record 025). They delay the port and the cfg_clk
registers in shift mode alone, so the port's functional edge stays at the
registers' mean: no delay cell stands on cfg_clk_out.

The core reset synchronizer is the root's only other load. It gets a buffer
from tap P's net and is delayed to the registers' latency like a tree.

scan_clk
--------

In shift mode each root mux passes scan_clk. The cfg_clk mux then skips the
divider and the mac_clk tree is short, so scan_clk would reach the cfg_clk
registers some 200 ps and the mac_clk registers some 250 ps before the core's,
and every path between the domains, into the memories and to the ports would
miss hold in shift mode. The scan_clk inputs of the cfg_clk and mac_clk muxes
therefore take their own chains of BUFx2 delay buffers until their registers'
mean latency in shift mode lies within 10 ps of the core's.
``reports/7_cts_scan_clock.txt`` gives the means before and after.

The scan_clk port on the south edge lies some 200 um from the core and mac_clk
muxes and 90 um from the cfg_clk mux. Up to release 1.1 one wire reached all
three, global route found it over the slew limit, and its repair buffered the
branches to the core and mac_clk muxes but not the cfg_clk one, so the cfg_clk
registers ran early in shift mode again, which took most of the 3,014 shift-mode
hold buffers of record 013 and the delay cells on cfg_clk_out. Each mux input now
takes a chain of its own from a BUFx16f beside the port, built like a trunk with
one buffer every 100 um on wide wires, and the chains and their balance are held,
so that no later repair changes them. On a routed trial database the three
domains' mean arrivals in shift mode lay within 5 ps of each other at SS (record
019).

Scan chains and hold
--------------------

The chains are stitched by place after global placement, with the registers
behind one bank gate kept together. After the tree each chain keeps its flops
and is stitched again by clock net: the flops on one leaf or bank gate copy
follow each other, and within a band of 10 um the groups go from the latest
clock to the earliest, so that a link between groups is launched no earlier
than it is captured. The links inside a group and the first link of each band
are left for hold repair. The stage writes the new order to
``7_scan_chains.tsv``, which the scan shift test follows.

Hold is repaired first at global route, in both modes at once, so that one
buffer serves every scene whose path it lengthens, and at the ECO stage on the
extracted wires, the functional mode to 0 ps and both modes together to 5 ps.
The clock stage no longer repairs hold on estimated wires. ``make
hold-buffers`` counts the hold buffers of the final database by the kind of
endpoint that they delay. The layout of commit b850cd9 needs 6,975, under the
limit of 7,500 (record 025):

============================ ======
endpoint                     count
============================ ======
macro input                  1,067
functional                   2,527
shift-mode                   3,381
total                        6,975
============================ ======

Earlier final databases needed 6,663 on commit e895e68, 6,727 in release 1.2
and 9,265 in release 1.1 (records 020 and 021). The layouts of commit ca0d396
and of record 023 needed 7,897 and 8,022, over the limit.

Results
-------

All figures are midway between early and late arrival, from ``make
clock-report`` on the final database of commit b850cd9 (record 025). The TT and
FF insertions are the latest of the report's trees.

================================== ============ ========== ========== ==========
quantity                           limit        routed SS  routed TT  routed FF
================================== ============ ========== ========== ==========
core_clk insertion, all registers  350 ps       338.9 ps   255.1 ps   217.4 ps
and macros, latest
core_clk skew over all regions     80 ps        38.9 ps    34.9 ps    41.9 ps
cfg_clk insertion, latest          420 ps       341.7 ps   253.3 ps   204.5 ps
cfg_clk to core_clk at the         80 ps        32.5 ps    20.2 ps    12.9 ps
crossing flops
mac_clk insertion, latest          350 ps       165.7 ps   126.1 ps   105.1 ps
mac_clk skew                       80 ps        13.7 ps    11.1 ps    9.9 ps
divider register                   none         46.9 ps    33.9 ps    26.6 ps
================================== ============ ========== ========== ==========

The divider register is left out of core_clk's insertion and skew, since it
hangs on the root by design. The latest core_clk sink lies behind region T's
gate at SS and TT and behind region R's gate at FF. The clock-pin slew reaches
49.0 ps at TT, at the clock pin of the pool macro u_tx.u_store.u_bank0_hi,
against the 60 ps that sign-off allows.

The peer-state memory's read gate is enabled from cfg_clk's side too, by a
table request, so it stands in the clock report's list of crossings. Its clock
pin lies a gate delay before the macro's, at 249.2 ps at SS, some 90 ps before
cfg_clk's latest register. It is no crossing flop: the macro samples on its own
pin, and the gate's enable is timed as setup against the gate's early clock.
The report therefore lists it apart and judges the crossing flops alone (1,544
on core_clk, 158 on cfg_clk at SS).

Each regional enable is registered one cycle ahead from its region's pending
work (specification, Regions and clock gates). At SS with 5% OCV against its
gate's early clock, the enables of u_gate_r, u_gate_t and u_gate_x meet setup
by 427.7, 370.8 and 431.7 ps in the clock report of record 025. The enables of
the 3,257 bank and macro gates meet setup by 64.2 ps or more on core_clk, the
least at the bank gate ``clockgate$_883``, and by 778.4 ps or more on mac_clk.
The sign-off times the same checks as setup at the ICG cells' enable pins,
within its setup item at SS, and ``tests/gating_idle`` shows each gated region
stopping within 10 cycles of its last work (limit 16), while in the bench's
sustained workload run, with the same gates, every TLP arrives.
