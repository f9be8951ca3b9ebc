First routed block
==================

The flow ran from synthesis to the final database and GDS (make finish, 8
threads, about 13 minutes) after the floorplan changes of record 005. This is
the database of the first whole sign-off run, record 007.

========================================== ============== =====================
figure                                     limit          measured
========================================== ============== =====================
die (um), notch corner                                    233.28 x 222.48,
                                                          140.40, 123.12
synthesized cells, area                    150,000 cells  100,458, 21,981 um2
cells in the final layout, without fill                   114,458
and taps
hold buffers                                              6,782
utilization of the rows, final             54% +- 2       55.1%
SLVT share of the cells                    28%            1.1%
global route edges over capacity           0              0
detailed route violations                  0              0
core_clk WNS at SS: placed, after the                     +71.3, +10.5, +18.9,
tree, global route, routed and extracted                  +20.7 ps
cfg_clk, mac_clk WNS at SS, routed                        +158.9, +470.4 ps
hold WNS at SS and FF, routed                             +2.6 ps
scan chains flushed by tests/scan_shift    8              8 pass
========================================== ============== =====================

The ECO stage found no violation on the extracted routed database and left it
as it was.

Three changes of this run came from the first routed database before it, whose
clock report failed. Its core_clk insertion reached 352.4 ps at SS against 350:
the trees padded to the latest tree's mean came out of routing 4 to 8 ps later
than it, and the pacer's two macros, moved into the corner, hung on a 180 um
wire from their gate and reached 355.6 ps. The taps now aim at 140 ps instead
of 150, the padded trees 10 ps below the latest one, and each macro group's
driver stands halfway to its macros. The latest flop is now at 337.8 ps.

A trial sign-off of slack and electrical rules on that database found shift
mode holding badly. scan_clk reached the cfg_clk flops 345 ps and the mac_clk
flops 200 ps before the core's, so 189 of 334 outputs, five memory inputs and
every functional path between the domains missed hold in shift mode. A repair
of hold under the shift constraints inserted buffers on the memory inputs that
cost the functional mode 128 ps of setup (-127.6 ps, 484 endpoints), and was
taken back. The cfg_clk and mac_clk muxes now take scan_clk through delay
chains of 19 and 11 buffers, which brings the three domains within 10 ps of
each other in shift mode (doc/clock_trunk.rst). The same trial found 46 scan_en
tree inputs over the slew limit (0.37 ns against 0.32) and ten CSR write data
ports without a buffer, which setup repair after the tree had taken out. The
scan_en tree now has BUFx8 and BUFx16f above its first level, and the port
buffers are kept.

The final floorplan check first reported chain 1 broken, where the scan shift
simulation passed: a link runs through a CKINV cell that setup repair placed,
which the check did not follow. The check was corrected, and all 74 of its
items pass.
