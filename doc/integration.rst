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

The outline is the bounding box less a notch in the northeast corner, 40% of the
width by 45% of the height, which the MAC/PCS macro fills. The outline is not
frozen. The trial outline, which the floorplan stage derives from the
synthesized area at 16 peers and gives in its outline report, is
233.28 x 218.16 um with the notch's inner corner at (140.40, 120.96) um, so the
notch is 92.88 x 97.20 um (``runs/``, record 002). The final outline is set from
the synthesized area at RTL freeze, as the specification derives in Sizes and
margins, and joins the locked limits then. Its width and height and the notch's
inner corner lie on a 2.16 um grid, which is a whole number of rows (0.27 um),
sites (0.054 um), M3 tracks (0.036 um) and M4 tracks (0.048 um).

The block's core is the whole die box. The notch is a placement blockage and an
obstruction on every routing layer, so the block places and routes nothing in
it. On M1 and M2 the obstruction starts three rail widths (0.054 um) above the
notch's south edge, so that the rail shared with the last row below keeps its
full width, and half of that rail, 9 nm, lies inside the notch. The LEF abstract
is to give the bounding box as the size and leave the notch free of
obstructions and pins, so the MAC macro can be placed in it. The chip's M8 and
M9 straps over the notch belong to the MAC, not to this block.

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
(120.96 um at the trial outline). The egress pins of region X start one and a
half pitches above that height and run north, and the ingress pins of region T
start one and a half pitches below it and run south. The three egress credit
inputs sit at the top of the lower part, nearest region X, which counts them.
The south row of 127 pins ends at 56.6 um, within the west half and short of
the pool, which the floorplan stage checks.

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
wide and tall, which holds for any width of 171 um or more and any height of
152 um or more. The trial outline's notch is 92.88 x 97.20 um.

Clocks and resets
-----------------

=============== ========================== ===================================================================
port            source                     hook-up
=============== ========================== ===================================================================
``core_clk``    chip PLL, 1.125 GHz        the switch port's registers are balanced to the block's insertion
                                           at its TLP port registers, 330 ps at SS by plan
``mac_clk``     MAC/PCS, 805.66 MHz        the MAC client's registers are balanced to the block's insertion
                                           at its MAC port registers, which the Liberty view gives
``scan_clk``    test controller, 100 MHz   shift mode only, held low in functional use
``cfg_clk_out`` the block, core_clk / 2    clocks the control fabric's side of AXI4-Lite
=============== ========================== ===================================================================

cfg_clk is divided from core_clk inside the block and forwarded unchanged to
``cfg_clk_out``, so the control fabric receives the clock that times the
interface. It stops low while the core domain is in reset and restarts with its
rising edge on a rising edge of core_clk. The planned latency of 330 ps is the
tap latency of 150 ps plus at most 180 ps below the tap (specification, Clock
trunk plan). The routed insertion replaces it in the Liberty views, and the chip
balances the switch port to that figure.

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

For the IR analysis the bumps of each rail are taken on a 50 um grid, with the
VSS grid offset by 25 um in both directions from the VDD grid, and each bump
feeds the M9 straps inside a 20 um square pad centred on it. With the VDD bumps
at 25 + 50 k um in x and y, as ``scripts/bump_sources.tcl`` places them, the
pads of 14 VDD bumps and 12 VSS bumps lie wholly over the trial outline. No chip
grid lies between these bumps and the block, so the drops of two levels do not
add, and the whole limit of 2.5% per rail belongs to the block. The package's
drop ahead of the bumps is outside that limit.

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
test           every port in  scan_clk      3 ns (30%)     3 ns (30%)    6.7 ns
               shift mode
============== ============== ============= ============== ============= ===========

The AXI4-Lite budget counts from cfg_clk_out. The delay from the divider to that
port is part of the Liberty views. The reset inputs have no budget. Each is
timed from a zero input delay on its own clock and bounded to one core period,
because it is asserted asynchronously and released through its synchronizer.

Hand-off views
--------------

``make views`` builds the views from the final routed database into
``build/flow/views/``, outside the checkout and never committed, and the GDS is
``build/flow/11_final.gds``. Each timing model and each parasitics file is
written in a session of its own corner, so that a fast view never takes slow
delays. The timing models are written from the functional constraints without
their driving cells, since a driving cell on the clock port would be counted
into every arc.

===================== ================================ ===========================================================
view                  file                             contents
===================== ================================ ===========================================================
layout                ``11_final.gds``                 the routed block, the SRAMs as empty cells
abstract              ``teb_bridge.lef``               bounding box, pins on M3 and M4 and obstructions, with the
                                                       notch left open
timing                ``teb_bridge_SS.lib``,           SS, TT and FF
                      ``teb_bridge_TT.lib``,
                      ``teb_bridge_FF.lib``
constraints, func     ``teb_bridge_func.sdc``          core_clk, cfg_clk, cfg_clk_out and mac_clk with the budgets
                                                       above, written on the final database
constraints, shift    ``teb_bridge_shift.sdc``         scan_clk alone
netlist               ``teb_bridge.v``                 the routed netlist
parasitics            ``teb_bridge_SS.spef``,          extracted from the routed layout with the kit's one set of
                      ``teb_bridge_TT.spef``,          extraction rules, so the three differ only in rounding
                      ``teb_bridge_FF.spef``
===================== ================================ ===========================================================

The timing models leave out the exceptions that end at a clock, which the
timing model writer drops, so they can be tighter than the block.

The SRAM macros have typical timing views only, so the Liberty figures that
rest on them are estimates. The clock trunk plan with its routed tap latencies
is part of the specification, and the run records in ``runs/`` go with the
views.
