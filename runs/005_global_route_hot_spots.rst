Global route hot spots and the first detailed route
==================================================

The clock tree database of record 003, placed again on the outline of the
present netlist, was routed globally with every layer keeping a quarter of its
tracks (make global-route, 8 threads). 22 gcell edges were left over capacity,
each by one track, while 28% of all tracks were in use. 19 of them were M6
edges. Each run below read the congestion report, the nets through each edge
and the layout picture, and put its fix into the next run from the stage that
changed.

=== ============================================= ======= ============== ===========
run change                                        edges   where          core WNS GR
=== ============================================= ======= ============== ===========
a   none, a quarter of the tracks on every layer  22      M6 over macros +36.4 ps
b   a region reserve over each macro on M6        164     everywhere     (stopped)
c   M5 to M7 keep 15% of their tracks             7       pacer pin edge +35.6 ps
d   rows keep 3 um from every macro pin edge      2       payload pins   n/a
e   the four payload macros stacked on one channel 7      pacer, pool    +47.1 ps
f   placement density 0.62 to 0.57                1       under the pool +31.8 ps
g   the pool moved onto the south edge            see 006
=== ============================================= ======= ============== ===========

Run b misread the router's region setting, which adds to the layer's reserve
instead of replacing it, and was taken back. Over a macro M6 is the one
horizontal layer left, and M5 to M7 reach no cell pin, so they keep less of a
reserve in run c. The edges left in c sat over the pacer's rate memory, beside
its pins, where wires from the east reach the M4 pins through M5 and M6.

In d the payload edges were traced net by net. All four payload macros take one
write bus, and the read data of the two east macros went to the read mux in the
west channel, so about 200 nets crossed two macros on M6. In e the two pairs
stand one above the other and all pins face one channel. The edges then moved
to the logic west of the peer-state macros and to the strip of framer logic
under the pool, which are the densest parts of the placement. A routability
mode of the placer changed nothing, because its own estimate stayed below its
threshold (top 1% of bins at 0.93), and was taken back. A lower density target
in f left one M6 edge under the pool, capacity 20 and usage 21. With the
balanced clock trees of record 006 the same strip left two.

The strip under the pool is a pocket: 21 um of logic between the pool and the
south edge, whose wires can leave only westward. Run g puts the pool on the
south edge, so that its channels open north only and the framer's logic sits
above and west of it.

A detailed route was tried on the global route of e, with its 7 edges, in a
scratch folder. The router ended with no violations after 20 s, and core_clk
met setup at SS on extracted wires with 50.6 ps to spare (hold 2.3 ps). The
flow's detailed route of f also ended with no violations (+40.9 ps).

Not run: the router's congestion map picture. The congestion report and the
nets through each edge were read instead.
