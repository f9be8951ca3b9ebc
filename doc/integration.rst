Integration notes
=================

``teb_bridge`` is delivered as one flat hard block, one for each 100GbE port of
the PCIe extension chip. It is shaped as an L around the MAC/PCS hard macro,
which sits in the block's northeast notch and abuts the block's MAC client pins
along the notch's two inner edges. The switch port lies one routing channel west
of the block, and the control fabric reaches it from the south. Behaviour at the
ports is specified in the interface document.

Outline
-------

The die is 233.28 x 222.48 um, and the notch in its northeast corner runs from
its inner corner at (140.40, 123.12) um to the die's corner, so the notch is
92.88 x 99.36 um, 40% of the width by 45% of the height. The outline was frozen
with the RTL (specification, Sizes and margins). Its width and height and the
notch's inner corner lie on a 2.16 um grid, which is a whole number of rows
(0.27 um), sites (0.054 um), M3 tracks (0.036 um) and M4 tracks (0.048 um).

The block's core is the whole die box. The notch is a placement blockage and an
obstruction on every routing layer, so the block places and routes nothing in
it. The row whose top lies on the notch's south edge ends at the notch like the
rows above it, so no rail of the block runs along that edge. The chip's M8 and
M9 straps over the notch belong to the MAC, not to this block.

The LEF abstract gives the bounding box as its size, since LEF has no L-shaped
size, and draws the L with its obstructions. Every layer that the block uses,
M1 to M9 and the threshold implants, is blocked over the L, and the notch is
left free of obstructions and pins for the MAC macro: on every layer the
obstruction stops at the notch's edges. Along the south and north edges the
obstructions reach 23 nm beyond the die, where the block's own rails and straps
end. The pins lie under the obstructions, on the die edge or facing the notch,
and are reached from outside the block.

Pins
----

Pins on west edges are on M4 and pins on south edges on M3, where no power strap
runs. Likewise the notch's west edge has its pins on M4 and its south edge on
M3. All pins are 0.192 um deep and at a pitch of 0.432 um, which is 9 M4 tracks
and 12 M3 tracks. Each pin's centre lies on the routing track nearest its place
in the row, at most 12 nm from it. Pins on the outline touch the die edge. Pins
on the notch stand two track pitches of their layer back from the notch's edge,
0.096 um on M4 and 0.072 um on M3, as the pin check asks of pins beside an
obstruction. Within each group the control pins come first, nearest the clock
pins, and buses follow in ascending bit order away from them.

============================= ===================================================================
edge                          pins, in order
============================= ===================================================================
west, upper part              ``tlp_out_valid``, ``tlp_out_sop``, ``tlp_out_eop``,
                              ``tlp_out_dwen``, ``tlp_out_data``, running north
west, middle                  ``core_clk`` above, ``core_rst_n`` below the height of the notch's
                              south edge
west, lower part              ``tlp_out_credit_p``, ``tlp_out_credit_np``, ``tlp_out_credit_cpl``,
                              ``tlp_in_valid``, ``tlp_in_ready``, ``tlp_in_sop``, ``tlp_in_eop``,
                              ``tlp_in_np_credit``, ``tlp_in_dwen``, ``tlp_in_data``, running south
notch west edge               ``mac_rst_n`` at the inner corner, then the MAC receive pins
notch south edge              ``mac_clk`` at the inner corner, then the MAC transmit pins
south, west half              ``cfg_clk_out``, ``cfg_rst_n``, the AXI4-Lite channels AW, W, B, AR
                              and R, then ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
                              ``scan_out``, running east from 2.16 um beyond the pin keep-out of
                              the peer-state macros in the south-west corner (13.5 um)
============================= ===================================================================

``core_clk`` and ``core_rst_n`` sit where the west edge meets region T's north
boundary, half a pitch above and below the height of the notch's south edge
(123.12 um). The egress pins of region X start one and a half pitches above that
height and run north, and the ingress pins of region T start one and a half
pitches below it and run south. The three egress credit
inputs sit at the top of the lower part, nearest region X, which counts them.
The south row of 127 pins runs from 13.5 um to 68.0 um, within the west half and
short of the pool, which the floorplan stage checks.

MAC pin order
~~~~~~~~~~~~~

The MAC pins are placed by position, so that the MAC macro's abutting pins match
them one for one. Pin k of an edge has its place 2.16 + 0.432 k um from the
notch's inner corner, along the notch's west edge counting north and along its
south edge counting east. Its centre lies on the nearest track, which is
2.172 + 0.432 k um north of the corner on M4 and 2.169 + 0.432 k um east of it
on M3, since the corner lies on the 2.16 um grid. The MAC macro carries the same
pin at the same position along its own edge. The block's pin ends two track
pitches short of the notch's edge, so the connection to the MAC's pin crosses
that gap on the pin's layer.

=========== ========================================= =========== ==========================================
west edge   pin                                       south edge  pin
=========== ========================================= =========== ==========================================
0           ``mac_rst_n``                             0           ``mac_clk``
1           ``mac_rx_tvalid``                         1           ``mac_tx_tvalid``
2           ``mac_rx_tlast``                          2           ``mac_tx_tready``
3           ``mac_rx_tuser``                          3           ``mac_tx_tlast``
4 to 19     ``mac_rx_tkeep[0]`` to ``[15]``           4           ``mac_tx_tuser``
20 to 147   ``mac_rx_tdata[0]`` to ``[127]``          5 to 20     ``mac_tx_tkeep[0]`` to ``[15]``
                                                      21 to 148   ``mac_tx_tdata[0]`` to ``[127]``
=========== ========================================= =========== ==========================================

The last pin lies 66.1 um from the corner, so the notch must be at least 68.3 um
wide and tall. The notch is 92.88 x 99.36 um. The views stage checks every pin
of the abstract against these places: signal pins on M3 and M4 alone, each on an
edge of the outline or two track pitches back from an edge of the notch, and
each MAC pin's centre within 12 nm of its place.

Clocks and resets
-----------------

=============== ========================== ===================================================================
port            source                     hook-up
=============== ========================== ===================================================================
``core_clk``    chip PLL, 1.125 GHz        the switch port's registers are balanced to the block's mean
                                           insertion at its port registers
``mac_clk``     MAC/PCS, 805.66 MHz        the MAC client's registers are balanced to the block's mean
                                           insertion at its MAC port registers
``cfg_clk_out`` the block, core_clk / 2    clocks the control fabric's side of AXI4-Lite
``scan_clk``    test controller, 100 MHz   shift mode only, held low in functional use
=============== ========================== ===================================================================

cfg_clk is divided from core_clk inside the block and forwarded unchanged to
``cfg_clk_out``, so the control fabric receives the clock that times the
interface. It stops low while the core domain is in reset and restarts with its
rising edge on a rising edge of core_clk. The timing models give no arc from
``core_clk`` to ``cfg_clk_out``, because the model writer gives a forwarded
clock none. The chip's constraints must therefore create cfg_clk_out at the
block's pin as core_clk divided by 2, with the arrival below as its source
latency.

The core_clk latency that the switch port must match is the mean arrival at the
block's core_clk port registers below. The routed figures come from the final
database of commit b850cd9 (record 025 in ``runs/``), by ``make clock-report``
(means at the port registers) and the views stage (``cfg_clk_out``, early and
late after a rising core_clk).

=================================== =============== =============== ===============
figure, ps                          SS              TT              FF
=================================== =============== =============== ===============
core_clk at 305 port registers      322.7           243.2           200.1
mac_clk at 293 port registers       159.2           120.8           100.2
cfg_clk at 98 port registers        335.8           248.3           200.0
``cfg_clk_out`` at the port         305.8 to 358.1  226.2 to 264.1  182.3 to 211.9
=================================== =============== =============== ===============

The timing models also carry the earliest and latest insertion over all sinks of
core_clk and mac_clk as clock tree paths, the divider flop included, so these
are not the means that the ports are balanced to.

Each reset is active low, may be asserted at any time and in any order, and is
released inside the block by a two-stage synchronizer on its own clock. A clock
must be running when its reset is released, and the block's flops then see at
least two edges of reset. No reset needs another to be asserted with it.

============== =========== =====================================================================================
reset          domain      what the chip sees
============== =========== =====================================================================================
``core_rst_n`` core        ``tlp_in_ready`` and ``tlp_out_valid`` fall, ``cfg_clk_out`` stops low, and a frame
                           in progress on the MAC transmit side is ended with ``mac_tx_tlast`` and
                           ``mac_tx_tuser`` high. The switch port must drop a TLP that it has started, and
                           after the reset it holds 16 non-posted credits and returns every egress credit again.
``mac_rst_n``  mac         ``mac_tx_tvalid`` falls and receive beats are dropped. Frames in flight are
                           recovered by replay after the reset.
``cfg_rst_n``  cfg         ``csr_awready``, ``csr_wready`` and ``csr_arready`` fall, and the global registers
                           return to their reset values. Traffic goes on.
============== =========== =====================================================================================

Supply
------

The block has one supply, VDD, and its ground, VSS. Its own grid runs from the
rails on M1 and M2 through straps on M5 to M7 up to M8 and M9, which carry the
chip's power. The block owns the M8 and M9 straps over its own footprint and is
fed by the bumps above it. The straps end at the outline, and the notch has none.
The chip may join them at the edges, but the block's analysis does not count on
that.

The block's M8 and M9 straps are 1.6 um wide at a 6.4 um pitch. The M9 VDD
straps are centred on multiples of 6.4 um in x and the VSS straps 3.2 um
further. For the IR analysis each rail is fed only at its bumps, as
``scripts/bump_sources.tcl`` places them from the floorplan. The VDD bumps stand
at 25 + 50 k um in x and y, and the VSS bumps 25 um further in both directions,
at 50 k um. Each bump feeds the M9 straps of its net under a 20 um square pad
centred on it. The bump grid runs on past the outline and over the notch, so a
pad that lies partly over the block feeds the straps under that part. At the
frozen outline 21 pads of each rail reach the block's straps. Among them are
the VSS bumps on the block's west and south edges (x = 0 or y = 0), whose pads
lie half over the block. The block's VSS drop relies on them: the release run
reads 1.36% (VDD 2.04%, record 014), and without them the same grid dropped
3.55% at the peer-state macros in the south-west corner (record 010). No chip grid
lies between these bumps and the block, so the drops of two levels do not add,
and the whole limit of 2.5% per rail belongs to the block. The package's drop
ahead of the bumps is outside that limit.

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the block's registers, and the
switch port, the MAC and the control fabric are balanced to that latency. The
inside share is what is left of the period after the outside budget and the
setup uncertainty. Hold is checked with a minimum delay of zero at every port.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives at least
5 fF.

============== ============== ============= ============== ============= ===========
interface      ports          clock         outside, in    outside, out  inside
============== ============== ============= ============== ============= ===========
TLP            ``tlp_*``      core_clk      400 ps         400 ps        462 ps
MAC client     ``mac_tx_*``,  mac_clk       435 ps         435 ps        769 ps
               ``mac_rx_*``
AXI4-Lite      ``csr_*``      cfg_clk_out   980 ps         980 ps        745 ps
scan chain     ``scan_in``,   their chain's 30%            30%           the rest
ends           ``scan_out``   clock
test           every port in  scan_clk      3 ns (30%)     3 ns (30%)    6.7 ns
               shift mode
============== ============== ============= ============== ============= ===========

The AXI4-Lite budget counts from cfg_clk_out, whose arrival at the port the
chip takes from the table in Clocks and resets. In functional mode the scan
chain ends are ordinary register pins of chains 0 to 5 on core_clk, chain 6 on
mac_clk and chain 7 on cfg_clk. The reset inputs have no budget. Each is
timed from a zero input delay on its own clock and bounded to one core period,
because it is asserted asynchronously and released through its synchronizer.

Port timing of the views
~~~~~~~~~~~~~~~~~~~~~~~~

``make port-budgets`` (``scripts/port_budgets.py``) reads the SS and FF timing
models and lists, for each port group, the worst figure of its ports against
the inside budget. It reads each table at 20 ps transitions and 5 fF of load.
The outside launches and captures at the early and late arrival of the register
that the constraints take for the clock's mean, or of ``cfg_clk_out`` at its
port, which the views stage writes beside the models
(``build/flow/reports/12_views_clocks_SS.txt``). An input's setup figure is the
model's setup time plus the late arrival, and an output's clock-to-output figure
is the model's late delay less the early arrival. Both must stay within the
inside budget. The hold margins take the other arrival and the hold uncertainty
of 8 ps, and must not be negative. The script fails on a miss, on a port without
timing, on a port timed against another clock and on anything that it cannot
read. The unread inputs (``csr_awaddr[1:0]``, ``csr_araddr[1:0]`` and
``mac_rx_tkeep``) have no timing in the models.

The figures below, in ps, come from the final database of commit b850cd9
(record 025 in ``runs/``). Every budget is met.

=================== ====== ============= ======== =============== ============== ===============
group               corner inside budget setup in clock to output hold margin in hold margin out
=================== ====== ============= ======== =============== ============== ===============
TLP                 SS     461.9         411.4    317.1           50.3           82.9
TLP                 FF     461.9         229.5    165.9           18.4           40.3
MAC client          SS     769.2         383.3    269.5           92.4           123.4
MAC client          FF     769.2         219.6    142.2           44.5           60.7
AXI4-Lite           SS     744.8         642.9    264.2           167.4          73.7
AXI4-Lite           FF     744.8         352.0    149.7           82.5           36.7
scan, chains 0 to 5 SS     595.2         279.3    422.2           65.6           202.0
scan, chains 0 to 5 FF     595.2         152.9    221.7           31.3           108.4
scan, chain 6       SS     831.9         233.9    258.8           108.9          208.0
scan, chain 6       FF     831.9         134.9    155.4           66.0           117.8
scan, chain 7       SS     1191.4        515.9    251.0           289.8          157.5
scan, chain 7       FF     1191.4        270.7    136.0           159.4          80.8
=================== ====== ============= ======== =============== ============== ===============

The tightest margin is the TLP inputs' hold at FF, 18.4 ps. ``cfg_clk_out``
leaves the block at the cfg_clk registers' mean arrival: its buffer hangs on the
cfg_clk tree where that edge lands, and the shift-mode output budget is met by
delay on the scan_clk input of the cfg_clk mux, which shift mode alone passes
(``doc/clock_trunk.rst``). In release 1.1 delay cells ahead of the port met that
budget and moved the functional edge some 100 ps after the registers, which left
the AXI4-Lite outputs 5.9 ps of hold at FF. In the layout of commit b850cd9 they
keep 36.7 ps. The flow takes back the hold buffers that the repairs stack beyond
need on the AXI4-Lite inputs' paths, which kept their setup time at SS at 479.2
ps in release 1.2 against the budget of 744.8 ps (record 020), 696.9 ps in
release 1.3 (record 021), 564.3 ps in the layout of commit caca6cc (record 022)
and 642.9 ps in that of commit b850cd9 (record 025). On record 008's database, a
timing session on the netlist with the constraints that the models are written
from read the TLP ports within 8 ps of the models for setup and within 15 ps for
hold; it was not repeated on the release database.

Hand-off views
--------------

``make views`` writes the views from the final routed database into
``build/flow/views/``, and the finish stage writes the GDS as
``build/flow/11_final.gds``. The GDS, the netlist and the parasitics stay in the
build folder and are never committed. The abstract, the SS and FF timing models
and both constraint files are committed as well, as copies in ``views/``, and
their first line names their generator. The sign-off's rebuilt check compares
each committed copy with the one just built, Liberty figures within 1% or
0.5 ps and the other views exactly. Whenever the final database changes, the
five files are therefore copied from ``build/flow/views/`` into ``views/`` and
committed with the change.

===================== ================================ ===========================================================
view                  file                             how it is made
===================== ================================ ===========================================================
layout                ``11_final.gds``                 the routed block, streamed by the finish stage, with the
                                                       SRAMs as empty cells
abstract              ``teb_bridge.lef``               the abstract writer's blocked layers, cut back to the L,
                                                       with the pins on M3 and M4 (Outline and Pins above)
timing                ``teb_bridge_SS.lib``,           the timing model writer, in a session of one corner with
                      ``teb_bridge_TT.lib``,           that corner's extraction and the functional constraints
                      ``teb_bridge_FF.lib``            without their driving cells; SS and FF are committed
constraints, func     ``teb_bridge_func.sdc``          the constraints of ``constraints/func.sdc`` as the SDC
                                                       writer gives them on the SS extraction
constraints, shift    ``teb_bridge_shift.sdc``         the same of ``constraints/shift.sdc``, scan_clk alone
netlist               ``teb_bridge.v``                 the routed netlist
parasitics            ``teb_bridge_SS.spef``,          extracted in each corner's session with the kit's one set
                      ``teb_bridge_TT.spef``,          of extraction rules, so the three differ only in rounding
                      ``teb_bridge_FF.spef``
===================== ================================ ===========================================================

Each timing model and each parasitics file is written in a session of its own
corner, because with several corners loaded a fast view takes the slow
clock-to-output and hides hold misses at the chip. The models are written
without driving cells, because the model writer counts the clock port's driving
cell into every arc.

The project's constraints take each port budget's reference register from the
sign-off's clock helper, which they source. The written constraint files name
those registers as reference pins and need no helper, and the views stage fails
if one sources a file or calls the helper. Read alone on record 008's database
at SS, the written functional constraints gave the same worst slacks as the
project's own (setup +28.9 ps, hold +19.1 ps); that comparison was not repeated
on the release database. Their reference registers belong to the database, so
the files change with every new one.

The views stage also checks the abstract. It writes a second abstract of the
block's own shapes and fails if any layer enters the notch further than half a
rail width, if the view leaves a used layer open or blocks the notch beyond
that, or if a pin leaves its place (Pins above).

What was not checked
~~~~~~~~~~~~~~~~~~~~

The SRAM macros have typical timing views only, so every figure of the timing
models that rests on them is an estimate. The models are those of the
functional mode. Shift mode has no timing model and is timed with the netlist
and ``teb_bridge_shift.sdc``. The models leave out the exceptions that end at a
clock, which the model writer drops, so they can be tighter than the block.
They give no arc to ``cfg_clk_out`` (Clocks and resets). The port-budget table
reads the models at 20 ps transitions and 5 fF, which the chip's own
transitions and loads will change. The abstract has not been placed and routed
in a chip, so the access to its pins under the blocked layers and the abutment
with the MAC macro are unchecked. The TT model and the parasitics are built but
neither committed nor compared. The clock trunk plan with its routed tap
latencies is part of the specification, and the run records in ``runs/`` go
with the views.
