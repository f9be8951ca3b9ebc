Hold in shift mode at the ECO stage
===================================

Record 008's whole run missed hold in shift mode on two scan_in paths, and with
two lines of the shift constraints taken out after it (a hold cut at the scan
flops' D inputs and an output delay of cfg_clk_out's own) the flow's timer found
204 misses on its database. The same misses stood on the first routed database
at the frozen outline (record 011): 203 at SS and 260 at FF, worst -77.6 ps at
cfg_clk_out, and most of the rest at the 131 mac_rx inputs into the RX
crossing's input registers and on paths from the CSR registers into the CSR
and the pacer. Those paths capture under scan_clk whenever scan_en is low, so
they were repaired and none was cut.

The ECO stage now has a second round after the functional one. It reads the
shift constraints into scenes of their own at SS and FF beside the functional
ones, delays the forwarded clock, and repairs hold in all four scenes at once,
so that the repair sees functional setup at both corners. A guard measures
functional setup at SS after the repair. If it fell by more than 2 ps, the
repair is taken back and run again with the functional slack as its setup
margin, and the stage fails if setup still falls. With the guard's tolerance
forced to -100 ps the repair was taken back, redone and the stage stopped
without a database.

Before the save, the stage writes the repaired database to a scratch file and
runs itself once a corner with that corner alone loaded, since with both
loaded a generated clock's latency mixes them. Each session extracts the
wires, times both modes and fails on any miss. On the routed database before
the round the check exited with 203 misses at SS and 260 at FF.

cfg_clk_out carries scan_clk in shift mode and keeps the shift budget of every
output. The port's buffer hangs on a leaf of the cfg_clk tree, so the port
followed the registers' mean arrival by that buffer and its wire alone. The
clock stage and then the ECO stage add BUFx2 delay cells ahead of that buffer
until the port meets hold with margin. This moves the port's functional phase
too: at SS its edge came 184.5 ps after the cfg_clk registers' mean, against
57.7 ps before, and the AXI4-Lite budgets, which count from the port, still
hold (input setup at SS from 478 to 317.5 ps of room, output hold at FF from
40 to 9.2 ps in the flow's timer).

The repair margin was 5 ps at first. The stage's own check then ended at +3.9
ps of shift-mode hold at FF, and on the scratch database of this work the
sign-off read 2.5 ps less than that check, so the margin is 10 ps.

======================= ======================= ======================= =====================
mode, corner            before the round        after, margin 5 ps      after, margin 10 ps
                        (setup / hold, ps)      (stage check)           (stage check)
======================= ======================= ======================= =====================
func SS                 +41.3 / +25.5           +48.2 / +30.1           +48.2 / +30.1
func FF                 +238.0 / +6.7           +225.5 / +9.6           +225.1 / +11.1
shift SS                +1600 / -77.6 (203)     +1458.8 / +21.8         +1458.1 / +21.7
shift FF                +1654 / -47.1 (260)     +1582.4 / +3.9          +1582.4 / +12.3
======================= ======================= ======================= =====================

The first column is the flow's timer on the routed database of commit fa15dd5,
the last two the stage's check on that of commit d3a1caf. The
margin of 10 ps added 3,014 hold buffers and 5 delay cells on cfg_clk_out. The
sign-off's figures on the final database are in record 014.

One cause stays in the flow. The global route stage's repair puts a slew
buffer on the scan_clk branch that feeds the core mux and the mac_clk delay
chain, but none on the cfg_clk branch, so after the clock stage has balanced
them the cfg_clk domain runs early again in shift mode. That accounts for most
of the CSR hold misses and for most of the delay on cfg_clk_out. Balancing
scan_clk after global routing would leave cfg_clk_out's functional phase
nearer its registers; it was not done.
